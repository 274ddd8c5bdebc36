source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_DIR)/engine_abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# CLOCK
# The tree is not built yet, so the ideal clock carries the engine's insertion target, which the top's
# trial then finds in every arc of the view.
source constraints/engine_budget.tcl
set_clock_latency $engine_insertion_target [get_clocks clk]

# VIEWS
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  error "write one corner a session, not $::env(CORNERS)"
}
write_timing_model -scene $corner $::env(ABSTRACT_DIR)/engine_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/engine.lef
