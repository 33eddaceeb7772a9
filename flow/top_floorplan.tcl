source flow/open.tcl

# CORE
# Starting utilization counts the top's cells, the SRAMs and the lanes' whole
# footprints. The core stands on whole row pairs and sites.
set block [ord::get_db_block]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$used_area / $core_utilization}]
set row_pair 0.54
set site 0.054

# The die, margins included, is the 3:2 rectangle. Its height solves
# (aspect h - 2m)(h - 2m) = core area.
# A fixed core size, when the settings give one, stands instead; it must lie
# on whole sites and row pairs.
if {[info exists core_size] && [llength $core_size] == 2} {
  lassign $core_size core_width core_height
  foreach {value step} [list $core_width $site $core_height $row_pair] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
      error "floorplan: core size $core_size is not on whole sites and row pairs"
    }
  }
} else {
  set sum [expr {2 * $core_margin * ($core_aspect + 1)}]
  set die_guess [expr {($sum + sqrt($sum * $sum - 4 * $core_aspect * (4 * $core_margin * $core_margin - $core_area))) / (2 * $core_aspect)}]
  set core_width [expr {ceil(($core_aspect * $die_guess - 2 * $core_margin) / $site) * $site}]
  set core_height [expr {ceil($core_area / $core_width / $row_pair) * $row_pair}]
}
puts "floorplan: used [format %.1f $used_area] um2, core [format %.3f $core_width] x [format %.3f $core_height] um,\
  utilization [format %.1f [expr {100 * $used_area / ($core_width * $core_height)}]]%"

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $level_dir/2_2_core.odb
