# ==========================================================================
# worst_paths.tcl
# Worst setup paths of the placed layout, grouped by register bus
# ==========================================================================
source flow/settings.tcl
source [file join [file dirname [info script]] read_views.tcl]
set path_count [setting PATH_COUNT 200]
set def_file   $::env(DEF_FILE)

# ==========================================================================
# Views and wires
# ==========================================================================
foreach file $lef_files { read_lef $file }
suppress_message STA 1212
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}
read_def $def_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# ==========================================================================
# Paths
# ==========================================================================
# A register bus is its instance name without the bit index and the cell
# suffix that synthesis adds; lanes and slices are folded into one group.
proc bus_name {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} { return "port $name" }
    regsub {/[^/]+$} $name {} name
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    regsub -all {\[[0-9]+\]\.} $name {[*].} name
    return $name
}

set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < $path_count} {
    verdict worst_paths 0 "[llength $paths] setup paths found, $path_count asked for"
}

set groups [dict create]
foreach path $paths {
    set slack [expr {[get_property $path slack]}]
    set key   [list [bus_name [get_property $path startpoint]] [bus_name [get_property $path endpoint]]]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack [get_full_name [get_property $path endpoint]]]
    }
    lassign [dict get $groups $key] count worst example
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}] $example]
}

# ==========================================================================
# Report
# ==========================================================================
puts [format "%-44s %-44s %5s %8s" "From" "To" "Paths" "Worst"]
foreach key [lsort -real -index {1 1} [lmap {key value} $groups {list $key $value}]] {
    lassign $key pair value
    lassign $pair from to
    lassign $value count worst
    puts [format "%-44s %-44s %5d %8.1f" $from $to $count $worst]
}
verdict worst_paths 1 "[llength $paths] paths in [dict size $groups] groups, worst [format %.1f [expr {[get_property [lindex $paths 0] slack]}]] ps"
