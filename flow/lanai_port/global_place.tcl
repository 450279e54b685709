# Port partition global placement

global_placement -timing_driven -routability_driven -density $place_density
