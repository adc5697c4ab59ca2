# The picture of the signed-off top (the ECO's database): SRAMs, tiles, logic, flops and pins.
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(TOP_FLOW)/boxes.tcl
write_top_boxes $::env(REPORTS_DIR)/top_routed_boxes.txt
exec $::env(PYTHON_EXE) $::env(TOP_FLOW)/placement_image.py $::env(REPORTS_DIR)/top_routed_boxes.txt \
  $::env(REPORTS_DIR)/top_routed.png
