source flow/routed_session.tcl
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set_thread_count $::env(NUM_CORES)

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, and the pins keep their own shapes.
if {$view eq "lef"} {
  read_lefs
  read_db $results/final.odb
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  exit
}

# TIMING MODEL, ONE CORNER
# The model is written into the results folder, and flow/finish_model.py puts the derates into it before
# it joins the views.
set corner [string toupper $view]
read_routed $corner $::env(VIEW_SDC)
write_timing_model -library_name $::env(DESIGN_NAME)_$view $results/model_$view.lib
