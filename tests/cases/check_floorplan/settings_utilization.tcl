# stage: floorplan, fails: settings:utilization
dict set settings CORE_UTILIZATION 60
