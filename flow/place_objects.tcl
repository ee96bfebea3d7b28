# ==============================================================================
# place_objects.tcl
# Runs the floorplan generator and places the pins
# ==============================================================================

set floorplan_dir $::env(OBJECTS_DIR)/floorplan
file mkdir $floorplan_dir
write_db $floorplan_dir/initial.odb

exec openroad -python -exit -no_init -no_splash -log $floorplan_dir/floorplan.log \
  $::env(FHT_FLOW_DIR)/floorplan.py --level $::env(DESIGN_NAME) \
  --odb $floorplan_dir/initial.odb --out $floorplan_dir
puts [exec tail -1 $floorplan_dir/floorplan.log]

source $floorplan_dir/pins.tcl
