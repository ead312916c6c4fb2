# Trunk marker count check

# Run with: openroad -no_init -exit scripts/check_trunk_markers.tcl, with MARKER_DB naming a trunk session's
# database and MARKER_REPORT its detailed router report. Exits 1 when a marker counts.
source flow/common/trunk_route.tcl
read_db $::env(MARKER_DB)
set block [ord::get_db_block]

set markers [read_router_markers $::env(MARKER_REPORT)]
puts "check_trunk_markers: [llength $markers] markers in $::env(MARKER_REPORT)"
set counted [counted_markers $block $::env(MARKER_REPORT)]
puts "check_trunk_markers: $counted counted"
if {$counted > 0} {
  exit 1
}
