foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)

# parasitics: sign-off's extraction of the same database at this corner
read_spef $::env(HANDOFF_SPEF)

# model constraints
# the model is timed without set_driving_cell, because a driving cell on a clock pin is
# counted into every arc of the model, and the chip times its own drivers anyway
set constraints [open $::env(HANDOFF_SDC)]
set model_constraints [open $::env(HANDOFF_MODEL_SDC) w]
foreach line [split [read $constraints] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $model_constraints $line
  }
}
close $constraints
close $model_constraints

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)

# timing model
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_VIEW)
