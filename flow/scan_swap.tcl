# ==========================================================================
# scan_swap.tcl
# Swaps every flip-flop for its scan twin by odb
# ==========================================================================
# The flow's own scan insertion crashes on this kit, so the swap is done on
# the database. DFFHQN and SDFH share D, CLK and QN, but odb swaps masters
# only between equal pin lists, so each flip-flop is made again under its own
# name. SE joins scan_en here, and SI stays open until the chains are
# stitched after placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_term [$block findBTerm scan_en]
set enable_net  [$enable_term getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_term connect $enable_net
}

set twin_of [dict create]
foreach {plain scan} $scan_swap {
    dict set twin_of ${plain}_ASAP7_75t_L [$db findMaster ${scan}_ASAP7_75t_L]
}

set swapped 0
set plain_left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $twin_of $name]} {
        set inst_name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [dict get $twin_of $name] $inst_name]
        foreach {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SE] connect $enable_net
        incr swapped
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match SDFH* $name] && ![string match ICG* $name]} {
        lappend plain_left "[$inst getName] ($name)"
    }
}
if {[llength $plain_left]} {
    error "scan_swap: flip-flops without a scan twin: [join [lrange $plain_left 0 9] {, }]"
}
puts "scan_swap: $swapped flip-flops now scan flip-flops"
