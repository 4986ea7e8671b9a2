# stage: floorplan, fails: settings:aspect
dict set settings CORE_ASPECT_RATIO 1.0
