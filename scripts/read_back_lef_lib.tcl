# ==========================================================================
# read_back_lef_lib.tcl
# Block's LEF and Liberty placed and timed in a small top
# ==========================================================================
source [file join [file dirname [info script]] read_views.tcl]

set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEW_CORNER)
set out_dir   $::env(OUT_DIR)
set block_lef [setting BLOCK_LEF $views_dir/dorado.lef]
set block_lib [setting BLOCK_LIB $views_dir/dorado_$corner.lib]
set flop      DFFHQNx1_ASAP7_75t_L
set margin    10.0
file mkdir $out_dir

proc fail {text} {
    puts "FAIL views_lef_lib: $text"
    exit 1
}

# Pin name split into its bus and bit, or the name and -1
proc bus_bit {name} {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
        return [list $bus $bit]
    }
    list $name -1
}

# ==========================================================================
# Views
# ==========================================================================
foreach file [concat $lef_files [list $block_lef $block_lib]] {
    if {![file readable $file]} {
        fail "no $file"
    }
}
foreach file $lef_files { read_lef $file }
if {[catch {read_lef $block_lef} message]} {
    fail "[file tail $block_lef] does not read: $message"
}
set master [[ord::get_db] findMaster dorado]
if {$master eq "NULL"} {
    fail "[file tail $block_lef] holds no macro dorado"
}

suppress_message STA 1212
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
if {[catch {read_liberty $block_lib} message]} {
    fail "[file tail $block_lib] does not read: $message"
}
set lib_cell [get_lib_cells -quiet */dorado]
if {[llength $lib_cell] != 1} {
    fail "[file tail $block_lib] holds [llength $lib_cell] cells named dorado, one expected"
}

# ==========================================================================
# LEF pins against Liberty pins
# ==========================================================================
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$mterm getName] [$mterm getIoType]
}
set lib_pins {}
foreach port [get_lib_pins -of_objects $lib_cell] {
    if {[$port is_bus]} continue
    dict set lib_pins [get_name $port] [get_property $port direction]
}
set lef_only {}
foreach name [dict keys $lef_pins] {
    if {![dict exists $lib_pins $name]} { lappend lef_only $name }
}
set lib_only {}
foreach name [dict keys $lib_pins] {
    if {![dict exists $lef_pins $name]} { lappend lib_only $name }
}
puts "pins: [dict size $lef_pins] signal pins in [file tail $block_lef], [dict size $lib_pins] in [file tail $block_lib]"
if {[llength $lef_only] || [llength $lib_only]} {
    fail [format "%d LEF pins without a Liberty pin (%s), %d Liberty pins without a LEF pin (%s)" \
        [llength $lef_only] [join [lrange $lef_only 0 4] " "] [llength $lib_only] [join [lrange $lib_only 0 4] " "]]
}
set turned {}
dict for {name direction} $lef_pins {
    set lib_direction [dict get $lib_pins $name]
    if {[string tolower $direction] ne $lib_direction} {
        lappend turned "$name $direction/$lib_direction"
    }
}
if {[llength $turned]} {
    fail "[llength $turned] pins differ in direction between LEF and Liberty, first [lindex $turned 0]"
}

# ==========================================================================
# Small top
# ==========================================================================
# Every block pin but the clock and scan is registered by a kit flop, so
# that each port arc of the model is timed against a real launch or capture.
set buses {}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
    lassign [bus_bit $name] bus bit
    set width [expr {$bit + 1}]
    if {[dict exists $buses $bus]} {
        set width [expr {max($width, [lindex [dict get $buses $bus] 1])}]
    }
    dict set buses $bus [list [string tolower [dict get $lef_pins $name]] $width]
}

set ports       {}
set declares    {}
set cells       {}
set connections {}
dict for {bus entry} $buses {
    lassign $entry direction width
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend ports $bus
    lappend declares "  $direction ${range}$bus;"
    if {$bus eq "clk" || [string match scan_* $bus]} {
        lappend connections ".$bus\($bus\)"
        continue
    }
    lappend declares "  wire ${range}block_$bus;"
    lappend connections ".$bus\(block_$bus\)"
    foreach bit [expr {$width > 0 ? [lsearch -all [lrepeat $width x] x] : -1}] {
        set index  [expr {$bit < 0 ? "" : "\[$bit\]"}]
        set suffix [expr {$bit < 0 ? "" : "_$bit"}]
        if {$direction eq "input"} {
            lappend cells "  $flop launch_$bus$suffix (.CLK(clk), .D($bus$index), .QN(block_$bus$index));"
        } else {
            lappend cells "  $flop capture_$bus$suffix (.CLK(clk), .D(block_$bus$index), .QN($bus$index));"
        }
    }
}
set top_netlist $out_dir/dorado_top.v
set channel [open $top_netlist w]
puts $channel "// Generated by scripts/read_back_lef_lib.tcl"
puts $channel "module dorado_top ([join $ports {, }]);"
puts $channel [join $declares \n]
puts $channel [join $cells \n]
puts $channel "  dorado u_dorado ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

set top_sdc $out_dir/dorado_top.sdc
set channel [open $top_sdc w]
puts $channel "# Generated by scripts/read_back_lef_lib.tcl"
puts $channel "create_clock -name clk -period [setting PERIOD 1000] \[get_ports clk\]"
puts $channel "set_clock_uncertainty -setup 30 \[get_clocks clk\]"
puts $channel "set_clock_uncertainty -hold   8 \[get_clocks clk\]"
close $channel

if {[catch {read_verilog $top_netlist; link_design dorado_top} message]} {
    fail "the small top does not link: $message"
}
set block [ord::get_db_block]
set inst  [$block findInst u_dorado]

# Every LEF pin is a pin of the instance, tied to a net of the top
set loose {}
dict for {name direction} $lef_pins {
    set iterm [$inst findITerm $name]
    set pin   [get_pins -quiet u_dorado/$name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength $pin] != 1
        || [get_property $pin lib_pin_name] ne $name} {
        lappend loose $name
    }
}
if {[llength $loose]} {
    fail "[llength $loose] LEF pins are not connected pins of the instance, first [lindex $loose 0]"
}
puts "instance: all [dict size $lef_pins] pins of u_dorado connected and bound to [get_full_name $lib_cell]"

# ==========================================================================
# Floorplan and placement
# ==========================================================================
set dbu          [$block getDbUnitsPerMicron]
set block_width  [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set die_width    [expr {$block_width + 2 * $margin}]
set die_height   [expr {$block_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# The block sits on a row boundary so that the rows beside it stay whole.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set block_x [expr {round($margin / 0.054) * 0.054}]
set block_y [expr {round($margin / $row_height) * $row_height}]
if {[catch {place_inst -name u_dorado -location [list $block_x $block_y] -status FIRM} message]} {
    fail "the block does not place: $message"
}
place_pins -hor_layers M4 -ver_layers M5

if {[catch {global_placement -density 0.5; detailed_placement} message]} {
    fail "the flops do not place: $message"
}
if {[catch {check_placement -verbose} message]} {
    fail "placement check: $message"
}
set box [$inst getBBox]
puts [format "placement: die %.1f x %.1f um, block at (%.3f, %.3f) um, %d flops placed" \
    $die_width $die_height [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [llength [get_cells -quiet {launch_* capture_*}]]]

# ==========================================================================
# Clock tree and timing
# ==========================================================================
# A small tree drives the flops and the block's clock pin, because one
# unbuffered net over the die would put a nanosecond of wire on the clock.
if {[catch {read_sdc $top_sdc} message]} {
    fail "[file tail $top_sdc] does not read: $message"
}
source $platform_dir/setRC.tcl
set clock_buffer BUFx4_ASAP7_75t_L
if {[catch {
    clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer]
    detailed_placement
    check_placement
} message]} {
    fail "the clock tree of the small top does not build: $message"
}
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement

# ==========================================================================
# Clock balance
# ==========================================================================
# The top's flops are clocked with the block's registers, as the integration
# notes ask of a chip. The model puts those registers at the clk pin's
# arrival plus its max clock-tree arc. The tree builder balances against the
# same arc on its own wire estimate and leaves up to 90 ps between the two,
# so buffers go in front of the early side until half a buffer's delay or
# less is left.

# Rising max clock-tree arc of clk, {index values}, from the block's Liberty
proc tree_arc_table {lib_file} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set at [string first {pin("clk")} $text]
    if {$at < 0} {
        fail "[file tail $lib_file] has no pin clk"
    }
    set clk_text [string range $text $at end]
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
              $clk_text -> template values]} {
        fail "[file tail $lib_file] has no rising max_clock_tree_path table on clk"
    }
    set pattern [string map [list @ $template] \
        {lu_table_template\(@\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
        fail "[file tail $lib_file] has no template $template indexed by input_net_transition"
    }
    if {[llength [split $index ,]] != [llength [split $values ,]] || [llength [split $index ,]] < 2} {
        fail "[file tail $lib_file] has a clock-tree table whose values do not match its index"
    }
    list [split $index ,] [split $values ,]
}

proc interpolate {table x} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e29} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Input pin on the clock port's net from which a pin is reached
proc branch_root {pin} {
    while {![llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            fail "the clock net of [get_full_name $pin] has [llength $driver] drivers"
        }
        set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $pin] != 1} {
            fail "clock cell [get_full_name [get_cells -of_objects $driver]] has [llength $pin] inputs"
        }
    }
    return $pin
}

proc buffer_delay {name} {
    expr {[clock_arrival [get_pins $name/Y]] - [clock_arrival [get_pins $name/A]]}
}

set tree_arc    [tree_arc_table $block_lib]
set block_clock [get_pins u_dorado/clk]
set top_clocks  [get_pins -of_objects [get_cells {launch_* capture_*}] -filter "lib_pin_name == CLK"]

proc clock_gap {} {
    global tree_arc block_clock top_clocks
    set sum 0.0
    foreach pin $top_clocks {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    set top_mean [expr {$sum / [llength $top_clocks]}]
    set pin_arrival [clock_arrival $block_clock]
    set arc [interpolate $tree_arc [get_property $block_clock slew_max]]
    list [expr {$top_mean - $pin_arrival - $arc}] $top_mean $pin_arrival $arc
}

# Pins on the clock port's net that lead to the top's flops
proc top_roots {} {
    global block_clock
    set block_root [branch_root $block_clock]
    set roots {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $block_root] -filter "direction == input"] {
        if {[get_full_name $pin] ne [get_full_name $block_root]} {
            lappend roots $pin
        }
    }
    if {![llength $roots]} {
        fail "the top's flops hang on the block's clock branch"
    }
    return $roots
}

lassign [clock_gap] gap top_mean pin_arrival arc
set unbalanced $gap
puts [format "clock before balance: block registers %.1f ps (clk pin %.1f ps, tree arc %.1f ps), top flops %.1f ps, gap %+.1f ps" \
    [expr {$pin_arrival + $arc}] $pin_arrival $arc $top_mean $gap]

set block_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $block_clock] -filter "direction == output"]]
if {[llength $block_driver] != 1} {
    fail "the block's clock pin has no buffer of the tree in front of it"
}
set step [buffer_delay [get_full_name $block_driver]]
set added 0
set early_side "no side"
while {abs($gap) > $step / 2} {
    if {$added == 40} {
        fail [format "the clock does not balance: %+.1f ps left after 40 buffers" $gap]
    }
    set loads [expr {$gap > 0 ? [list $block_clock] : [top_roots]}]
    set early_side [expr {$gap > 0 ? "block's clock pin" : "top's flops"}]
    lassign [[$block findITerm [get_full_name [lindex $loads 0]]] getAvgXY] found x y
    if {!$found} {
        fail "[get_full_name [lindex $loads 0]] has no place to put a buffer by"
    }
    if {[catch {
        set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name balance_$added -net_name balance_${added}_clk]
        detailed_placement
        check_placement
    } message]} {
        fail "balance buffer $added does not go in: $message"
    }
    estimate_parasitics -placement
    incr added
    set step [buffer_delay [get_full_name $buffer]]
    lassign [clock_gap] gap top_mean pin_arrival arc
}
puts [format "clock balance: %d buffers in front of the %s; block registers %.1f ps (clk pin %.1f ps, tree arc %.1f ps), top flops %.1f ps, gap %+.1f ps" \
    $added $early_side [expr {$pin_arrival + $arc}] $pin_arrival $arc $top_mean $gap]

# Worst slack of a kind over pins, with the pins that have none
proc worst_of {pins property} {
    set worst INF
    set untimed {}
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e29} {
            lappend untimed [get_full_name $pin]
            continue
        }
        set worst [expr {$worst eq "INF" ? $slack : min($worst, $slack)}]
    }
    list $worst $untimed
}

set into_pins [get_pins -of_objects [get_cells launch_*] -filter "direction == output"]
set into_pins [get_pins -of_objects [get_nets -of_objects $into_pins] -filter "direction == input"]
set out_pins  [get_pins -of_objects [get_cells capture_*] -filter "lib_pin_name == D"]
set figures {}
foreach {side pins} [list into $into_pins out $out_pins] {
    foreach {check property} {setup slack_max hold slack_min} {
        lassign [worst_of $pins $property] worst untimed
        if {[llength $untimed]} {
            fail "[llength $untimed] of [llength $pins] paths [expr {$side eq "into" ? "into" : "out of"}] the block have no $check check, first [lindex $untimed 0]"
        }
        dict set figures $side $check $worst
    }
}
puts [format "paths into the block (%d pins):  worst setup %7.1f ps, hold %7.1f ps" [llength $into_pins] \
    [dict get $figures into setup] [dict get $figures into hold]]
puts [format "paths out of the block (%d pins): worst setup %7.1f ps, hold %7.1f ps" [llength $out_pins] \
    [dict get $figures out setup] [dict get $figures out hold]]
report_checks -path_delay max -through [get_pins u_dorado/*] -format full_clock_expanded
report_checks -path_delay min -to $into_pins -format full_clock_expanded
report_checks -path_delay min -to $out_pins -format full_clock_expanded

# ==========================================================================
# Port arcs of the model
# ==========================================================================
# Arcs as the timer evaluates them here, with the flops' slews at the data
# pins and no slew on the clock. Each value is the worst over the group's
# pins and both edges.
set groups {
    in_*      {in_valid in_chan* in_data* in_pkt}  input
    ref_*     {ref_valid ref_data*}                input
    out_ready {out_ready}                          input
    rst_n     {rst_n}                              input
    in_ready  {in_ready}                           output
    ref_ready {ref_ready}                          output
    out_*     {out_valid out_chan* out_data* out_pkt} output
}
set arcs {}
foreach vertex [[get_pins u_dorado/clk] vertices] {
    set iterator [$vertex out_edge_iterator]
    while {[$iterator has_next]} {
        set edge [$iterator next]
        set pin  [get_name [[$edge to] pin]]
        switch -glob -- [$edge role] {
            setup   { set kind setup }
            hold    { set kind hold }
            *Clk*   { set kind output }
            default { continue }
        }
        foreach arc [$edge timing_arcs] {
            dict lappend arcs $pin $kind {*}[$edge arc_delay_strings $arc 0 3]
        }
    }
    $iterator finish
}

puts [format "%-10s %5s %9s %9s %13s %13s" group pins "setup ps" "hold ps" "clk-to-q max" "clk-to-q min"]
foreach {group patterns direction} $groups {
    set setup -Inf
    set hold  -Inf
    set late  -Inf
    set early Inf
    set count 0
    foreach pin [get_pins [lmap pattern $patterns { string cat u_dorado/ $pattern }]] {
        incr count
        set name [get_name $pin]
        if {![dict exists $arcs $name]} continue
        foreach {kind values} [dict get $arcs $name] {
            set low  [lindex [split $values :] 0]
            set high [lindex [split $values :] end]
            switch $kind {
                setup  { set setup [expr {max($setup, $high)}] }
                hold   { set hold  [expr {max($hold, $high)}] }
                output { set late  [expr {max($late, $high)}]; set early [expr {min($early, $low)}] }
            }
        }
    }
    set missing [expr {$direction eq "input" ? $setup == -Inf || $hold == -Inf : $late == -Inf}]
    if {!$count || $missing} {
        fail "the model has no [expr {$direction eq "input" ? "setup or hold" : "clock-to-output"}] arc at $group"
    }
    if {$direction eq "input"} {
        puts [format "%-10s %5d %9.1f %9.1f %13s %13s" $group $count $setup $hold - -]
    } else {
        puts [format "%-10s %5d %9s %9s %13.1f %13.1f" $group $count - - $late $early]
    }
}

# ==========================================================================
# Verdict
# ==========================================================================
# Hold into and out of the block must not fall below the bar at any corner,
# with the clock balanced as above.
set hold_bar [setting HOLD_BAR 0.0]
set hold_met [expr {[dict get $figures into hold] >= $hold_bar && [dict get $figures out hold] >= $hold_bar}]
verdict views_lef_lib $hold_met [format \
    "%s, %d pins of %s matched in %s and u_dorado, block placed, clock balanced to %+.1f ps (%+.1f ps unbalanced); into the block setup %.1f ps, hold %.1f ps; out of it setup %.1f ps, hold %.1f ps; hold bar %.1f ps %s" \
    $corner [dict size $lef_pins] [file tail $block_lef] [file tail $block_lib] $gap $unbalanced \
    [dict get $figures into setup] [dict get $figures into hold] \
    [dict get $figures out setup] [dict get $figures out hold] \
    $hold_bar [expr {$hold_met ? "met" : "missed"}]]
