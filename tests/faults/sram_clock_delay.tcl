# Delay cell before the feature SRAM clocks
# Plants a deliberate test bug: the clock buffer of the feature A and B SRAMs takes the master of a delay cell.

set odb_file build/flow/results/ihp-sg13g2/fde/base/6_final.odb
puts "sram_clock_delay: reading $odb_file"
read_db $odb_file
source flow/setup.tcl
set block [ord::get_db_block]

# Find the buffer that drives feature A's clock pin
set buffer ""
foreach iterm [[[[dict get [fde_macros] feature_a] findITerm A_CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
    }
}
if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "sram_clock_delay: no buffer drives the clock of feature A"
}

# Swap its master for the delay cell, which fits in its place
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental
set old [[$buffer getMaster] getName]
if {![$buffer swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]]} {
    error "sram_clock_delay: [$buffer getName] cannot take the delay cell"
}
puts "sram_clock_delay: [$buffer getName] changed from $old to [[$buffer getMaster] getName]"

# Route its nets again to the new pins
foreach name {A X} {
    set net [[$buffer findITerm $name] getNet]
    odb::dbWire_destroy [$net getWire]
    puts "sram_clock_delay: routing [$net getName] again"
}
global_route -end_incremental
detailed_route -droute_end_iter 64

write_db $odb_file
puts "sram_clock_delay: wrote $odb_file"
