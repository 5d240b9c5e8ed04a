# ----------------------------------------------------------------------
# top_pre_global_place.tcl
# Scan enable held from the timing-driven placer
# ----------------------------------------------------------------------

# The timing-driven placer buffers nets as it goes, and with the fences
# in place its buffering stopped on the scan enable net (3,502 loads) with
# RSZ-2008 (wire step options empty). The net is held from it and released
# as soon as global_placement returns, because scan stitching rewires it
# next. The placement repair then buffers it.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
$scan_enable setDoNotTouch true
utl::info FLW 951 "[$scan_enable getName] held from global placement"

proc release_scan_enable {args} {
    set net [[[ord::get_db_block] findBTerm scan_en] getNet]
    $net setDoNotTouch false
    utl::info FLW 952 "[$net getName] released after global placement"
}
trace add execution global_placement leave release_scan_enable
