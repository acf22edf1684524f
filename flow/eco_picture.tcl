read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
set block [ord::get_db_block]

# cells that the start lacks: the patch's logic and registers, and the repair's buffers
set marked {}
set file [open $::env(ECO_WORK)/marked_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  if {[$block findInst $name] != "NULL"} {
    lappend marked $name
  }
}
close $file
puts "eco: [llength $marked] cells marked"

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M1" visible true
  foreach name $marked {
    gui::highlight_inst $name 0
  }
  save_image -resolution 0.45 $::env(REPORTS_DIR)/eco_route.png
} false
