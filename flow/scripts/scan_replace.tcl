# ----------------------------------------------------------------------
# scan_replace.tcl
# Scan flop replacement ahead of the power grid
# ----------------------------------------------------------------------

# scan_replace must run before pdngen: on this kit it crashes once the
# grid exists.
set block [ord::get_db_block]
scan_replace

# Scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    if {[$enable getNet] eq "NULL"} {
        $enable connect $scan_enable
    }
    incr flops
}
utl::info FLW 910 "$flops scan flops, test enable on [$scan_enable getName]"
