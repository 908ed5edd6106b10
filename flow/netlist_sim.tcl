# ============================================================================
# netlist_sim.tcl - simulation netlist of a synthesized image
# ============================================================================
yosys -import

set top $::env(NETLIST_TOP)
set out $::env(NETLIST_OUT)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_json $::env(NETLIST_JSON)

# Drops the ABC9 helper boxes that synth_ecp5 leaves behind, which would
# clash with the library models.
hierarchy -top $top

# ----------------------------------------------------------------------------
# Reference switch delay
# ----------------------------------------------------------------------------
# The transmit PLL phases cancel the delay of the placed reference switch, so
# the two switch LUTs get a model that adds it back. Without it every transmit
# clock would run 0.75 ns early against the receive grid.
select -assert-count 2 shell_clocking/txa_switch shell_clocking/txb_switch
chtype -set LUT4_ROUTED shell_clocking/txa_switch shell_clocking/txb_switch

# ----------------------------------------------------------------------------
# Block RAM from memory inference
# ----------------------------------------------------------------------------
# The block RAM model has no clock inversion, so inverted RAM clocks must not
# occur, and the clock select parameters are dropped. The 36-bit mode goes
# to its own model.
select -assert-none t:DP16KD r:CLKAMUX=INV %i
select -assert-none t:DP16KD r:CLKBMUX=INV %i

# The host FIFO RAM is the only one written and read on two clocks. The
# collision check of the block RAM model takes both ports to share a clock,
# so this RAM gets the model that spoils colliding reads instead.
# NETLIST_RAM=spoil gives that model to every inferred RAM, to see past the
# stop of the strict check.
select -assert-count 1 *host_async_fifo/t:DP16KD
if {[info exists ::env(NETLIST_RAM)] && $::env(NETLIST_RAM) eq "spoil"} {
    chtype -set DP16KD_SPOIL t:DP16KD r:CLKAMUX %i
} else {
    chtype -set DP16KD_SPOIL *host_async_fifo/t:DP16KD
}
setparam -unset CLKAMUX -unset CLKBMUX t:DP16KD t:DP16KD_SPOIL
chtype -set DP16KD_PDP36 t:DP16KD r:DATA_WIDTH_A=36 %i

# ----------------------------------------------------------------------------
# Host data bus
# ----------------------------------------------------------------------------
# write_verilog keeps tri-state buffers as cell instances, which only yosys
# knows, so they go back to conditional assignments.
techmap -map +/simcells.v {t:$_TBUF_}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
write_verilog -noattr $out/$top.v
