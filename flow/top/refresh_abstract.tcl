set level top
set build_dir $::env(BUILD_DIR)
source flow/platform.tcl
source flow/top/config.tcl
set_thread_count $::env(THREADS)

# PARTITION ABSTRACT
# A partition built again with the same pins and routing obstructions leaves the top's wiring valid, but the
# abstract's implant obstructions follow the partition's cell placement, and sign-off holds the top's database to the
# LEF that it is given. The finished top is therefore read again from its DEF with the new abstract, once the two
# abstracts are shown to agree on every pin and on every obstruction of the routing layers.
proc routing_view {lef_name} {
  set lef_file [open $lef_name r]
  set text [read $lef_file]
  close $lef_file
  set view {}
  set layer ""
  set in_obstructions 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*OBS\M} $line]} {
      set in_obstructions 1
    }
    if {!$in_obstructions} {
      lappend view $line
      continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)} $line match layer]} {
      continue
    }
    if {[regexp {^\s*RECT\M} $line] && [regexp {^M[0-9]+$} $layer]} {
      lappend view "$layer $line"
    }
  }
  return $view
}

set previous_view [routing_view $::env(PREVIOUS_LEF)]
set new_view [routing_view [lindex $lef_macros 0]]
if {$previous_view != $new_view} {
  error "the partition's pins or routing obstructions differ from $::env(PREVIOUS_LEF), so the top must be built again"
}
puts "pins and routing obstructions agree: [llength $new_view] lines"

read_lef $lef_tech
foreach lef [concat $lef_cells $lef_macros] {
  read_lef $lef
}
read_def $build_dir/final.def
write_db $build_dir/final.odb
puts "final.odb read again from final.def with [lindex $lef_macros 0]"
