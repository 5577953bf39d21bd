# ----------------------------------------------------------------------------
# cts.tcl
# Clock wire model and SRAM clock pins before the tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The trunk runs on M5 and
# M6, so the tree is built against M5 (about 19 ohm/um) to avoid an
# oversized, hold-heavy tree.
set_wire_rc -clock -layer M5

source flow/icg_clone.tcl

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of the registers. Their clock pins leave the clock net here and
# join the register tree in cts_repair.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "SRAM clock pins held out of the tree: [llength $::sram_clock_pins]"
