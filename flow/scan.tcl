# Scan flops
source flow/load.tcl
source flow/scan_rules.tcl
read_db $out/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scopes [read_sync_scopes $out/1_synth_sync.txt]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every functional flop becomes its SDFH twin under the same name. SDFH has only QN, like the DFFHQN that
# synthesis maps to, so the function is unchanged with scan_en low.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  if {[off_chain $name $scopes $scan_exclude_patterns]} {
    incr kept
    continue
  }
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> base vt]} {
    error "$name is a [$master getName], which has no scan twin"
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $base]_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Scan flops: $swapped swapped, $kept left off the chains"

write_db $out/4_scan.odb
