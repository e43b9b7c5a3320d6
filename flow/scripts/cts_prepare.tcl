# Clock tree preparation

# Estimate clock wires on M5, where the tree runs, instead of the
# platform's average of all layers
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock before the tree is built, because
# the builder would put the macros on a tree of their own, clocked well
# apart from the registers around them. They join the register tree after.
set ::sram_clock_pins {}
set sram_masters [expr {[info exists ::env(SRAM_MASTERS)] ? $::env(SRAM_MASTERS) : ""}]
set sram_pins [expr {[info exists ::env(SRAM_CLOCK_PINS)] ? $::env(SRAM_CLOCK_PINS) : ""}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach pin $sram_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "clock tree: [$inst getName] has no connected clock pin $pin"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if {[llength $sram_masters] && ![llength $::sram_clock_pins]} {
  error "clock tree: no instance of $sram_masters found"
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
