foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)

# parasitics
# extraction runs on one thread, because on several its last digits vary from run to run
set_thread_count 1
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_NOMINAL_SPEF)

# corner scale
# the kit's rules hold one nominal model, so the corner's capacitance scale goes into the
# header as C_UNIT
set nominal [open $::env(HANDOFF_NOMINAL_SPEF)]
set scaled [open $::env(HANDOFF_SPEF) w]
fconfigure $nominal -translation binary
fconfigure $scaled -translation binary
set unit_found 0
while {[gets $nominal line] >= 0} {
  if {$line eq "*C_UNIT 1 PF"} {
    puts $scaled "*C_UNIT $::env(HANDOFF_CAPACITANCE_SCALE) PF"
    set unit_found 1
    break
  }
  puts $scaled $line
}
if {!$unit_found} {
  error "$::env(HANDOFF_NOMINAL_SPEF) has no line *C_UNIT 1 PF"
}
fcopy $nominal $scaled
close $nominal
close $scaled
file delete $::env(HANDOFF_NOMINAL_SPEF)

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
