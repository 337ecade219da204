# Power grid
source flow/load.tcl
read_db $out/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the top mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer offset} {M5 0.300 M6 0.513 M7 1.0 M8 2.0 M9 2.0} {
  set pitch [dict get $strap_pitch_um $layer]
  set width [dict get $strap_width_um $layer]
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider via spacing above M6 than pdngen's default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4, reached by the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo_um]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Bump feed points: each rail's bumps on a square grid from the die origin, the rails offset by half a pitch,
# and a point wherever a top strap of the rail runs under a bump's pad
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set half_pad [expr {$bump_pad_um / 2.0}]
set sources [open $out/3_pdn_sources.toml w]
puts $sources "\[power\]"
foreach {net start} [list VDD [expr {$bump_pitch_um / 2.0}] VSS $bump_pitch_um] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  set points {}
  for {set x $start} {$x < [$die xMax] / $dbu} {set x [expr {$x + $bump_pitch_um}]} {
    for {set y $start} {$y < [$die yMax] / $dbu} {set y [expr {$y + $bump_pitch_um}]} {
      foreach strap [lsort -unique $straps] {
        lassign $strap centre bottom top
        if {abs($centre - $x) <= $half_pad && $y > $bottom && $y < $top} {
          lappend points [format {["M9", %.3f, %.3f]} $centre $y]
        }
      }
    }
  }
  if {![llength $points]} { error "no bump reaches a $net strap" }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
puts [exec cat $out/3_pdn_sources.toml]

write_db $out/3_pdn.odb
