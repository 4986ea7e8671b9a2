# stage: floorplan, fails: settings:layers
dict set settings MAX_ROUTING_LAYER M7
