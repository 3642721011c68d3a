source flow/$::env(LEVEL)/setup.tcl
source flow/lib/platform.tcl
source flow/lib/scan.tcl
source flow/lib/eco.tcl

read_lefs
read_db $::env(DB)
if {[catch {check_grid_spares $::env(SPARES) $::env(SCAN_MAP)} message]} {
  puts "fail grid_spares: $message"
  exit 1
}
puts "pass grid_spares: $message unchanged"
