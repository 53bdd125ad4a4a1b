# ============================================================================
# clock_split.tcl : take the macro clock pins off the tree builder
# ============================================================================

# The tree builder gives macros a tree of their own, which arrives well
# before the registers and costs a chain of hold buffers on each of the
# 696 macro inputs. The pins are taken off here and hung on the register
# tree once it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
set ::root_clock_loads {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set clock_pin [$inst findITerm clk]
    lappend ::macro_clock_pins [$inst getName]
    $clock_pin disconnect
  }
}

set root_net [[$block findBTerm clk] getNet]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
      && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend ::root_clock_loads [[$iterm getInst] getName]
  }
}
utl::info FLW 960 "[llength $::macro_clock_pins] macro clock pins set aside, [llength $::root_clock_loads] ungated flops on the root"
