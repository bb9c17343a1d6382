# Scan flops
# ASAP7's scan_replace is broken, so each DFFHQN is replaced by its SDFH twin of the same drive through odb.
# SDFH has only QN, like DFFHQN, so the function is unchanged while scan_en is low. Until the chains are
# stitched, each scan input is fed from the flop's own output.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "Scan flops: $swapped"
