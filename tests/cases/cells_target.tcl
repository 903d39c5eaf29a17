# Wrong on purpose: a 70% target, which the rows of this floorplan were not sized for
set utilization_target 0.70
