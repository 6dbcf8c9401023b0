# Scan flops in place of plain flops
# OpenROAD's scan_replace crashes on asap7, so each DFFHQN is rebuilt as the LVT SDFH of the same drive. The
# floorplan's repair may have moved flops to RVT to save power; the setup budget counts on LVT flops. The reset
# synchronizers use DFFASRHQN and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setDoNotTouch $dont_touch
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"
