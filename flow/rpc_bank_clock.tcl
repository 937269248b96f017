source flow/open.tcl

set block [ord::get_db_block]
set stage 8_cts
set clock_net [$block findNet core_clk]

# the word macros' clock pins leave the net while the tree is built, because the tree builder would
# give them a tree of their own, clocked apart from the registers, and they hang on its leaves after
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clocks $iterm
    }
}
foreach iterm $macro_clocks {
    $iterm disconnect
}
set leaf_registers [lmap iterm [$clock_net getITerms] { $iterm getInst }]

# one tree from the clock pin, whose skew is bounded, because the tree builder would otherwise
# spend skew on the data paths and the flat skew is shared with the top
clock_tree_synthesis -max_skew $env(CLOCK_SKEW)
set clock_taps [list core_clk]

source flow/clock_repair.tcl
