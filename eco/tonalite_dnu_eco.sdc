# ==============================================================================
# tonalite_dnu_eco.sdc : top constraints with the dose limit ECO
# ==============================================================================

source [file join [file dirname [info script]] .. constraints tonalite_dnu.sdc]

# ------------------------------------------------------------------------------
# Working dose limit
# ------------------------------------------------------------------------------

# The working limit changes only at a load of the working configuration,
# which comes with the block idle or after a core reset, so it never changes
# in the cycle before a word loads into a lane.  An assertion in the lane
# output checks this in every bench run.  Its paths through the compares
# into the lane registers therefore get two cycles for setup, with hold
# checked at the first edge as for any path.  In capture the copies hold
# scanned values, and the upper copy takes the lower one's at the first
# capture edge, so at-speed patterns must not load a lane in the cycle after
# a copy changes, or must mask those lane registers.
if {$sdc_mode in {func capture}} {
  set dose_limits [get_cells -quiet {u_reg_crossing.lower_dose_limit* u_reg_crossing.upper_dose_limit*}]
  set lane_registers [get_cells -quiet {g_lane*}]
  set_multicycle_path -setup 2 -from $dose_limits -to $lane_registers
  set_multicycle_path -hold 1  -from $dose_limits -to $lane_registers
}
