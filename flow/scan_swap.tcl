# ==============================================================================
# scan_swap.tcl : plain flops to their scan twins, both levels
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(INPUT).odb

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# DFFHQN and DFFLQN become SDFH and SDFL of the same drive and threshold
# voltage, pin for pin.  The kit's scan flops have only QN, so a flop with a
# true Q output gets an inverter in front of its D input instead.
# SI is looped to the flop's own QN until the chains are stitched.
set swapped   0
set inverted  0
set flops     {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])Q(N?)(x[0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> edge inverting drive vt]} {
    lappend flops [list $inst $edge $inverting $drive $vt]
  }
}

foreach flop $flops {
  lassign $flop inst edge inverting drive vt
  set name        [$inst getName]
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
  set data_net    [[$inst findITerm D] getNet]
  set clock_net   [[$inst findITerm CLK] getNet]
  if {$inverting eq "N"} {
    set output_net [[$inst findITerm QN] getNet]
  } else {
    set output_net [[$inst findITerm Q] getNet]
  }
  set module [$inst getModule]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }

  if {$inverting ne "N"} {
    set inverter_master [$db findMaster INVx2_ASAP7_75t_${vt}]
    set inverter        [odb::dbInst_create $block $inverter_master ${name}_data_inverter]
    set inverted_net    [odb::dbNet_create $block ${name}_data_inverted]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $inverter
    }
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    set data_net $inverted_net
    incr inverted
  }

  [$scan_inst findITerm D]   connect $data_net
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm SE]  connect $scan_enable
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_scan_loop]
  }
  [$scan_inst findITerm QN] connect $output_net
  [$scan_inst findITerm SI] connect $output_net
  incr swapped
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set plain 0
set scan  0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    incr plain
  } elseif {[string match SDF* $master_name]} {
    incr scan
  }
}
puts "scan swap: $swapped flops swapped, $inverted with a data inverter, $scan scan flops, $plain plain flops left"
if {$plain > 0} {
  error "scan swap left $plain plain flops"
}

write_db  $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
