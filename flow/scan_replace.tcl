# Scan flops in place of the plain ones, after the floorplan.
# The platform's scan_replace fails on this kit, and DFFHQN and SDFH differ in
# their pins, so each flop is made anew under its old name. Both store the
# complement of their data, so the function and the register names stay.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 910 "no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set replaced 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $term] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr replaced
  } elseif {[$inst isCore] && [[$inst getMaster] isSequential] && ![string match ICG* $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}

# every register must be a scan flop, so that no chain has a gap
if {[llength $plain]} {
  utl::error FLW 911 "[llength $plain] registers have no scan twin, such as [lrange $plain 0 4]"
}
utl::info FLW 912 "$replaced flops replaced by scan flops"
