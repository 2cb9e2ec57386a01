# Deliberate test bug: spare flip-flop out of reset
# The reset pin of one spare flip-flop moves from its group's tie-low net onto the core reset net, so that the spare
# can leave reset while it sits on no scan chain.

set odb_file build/flow/results/ihp-sg13g2/fde/base/6_final.odb
puts "spare_reset_live: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Find a spare flip-flop and a functional flop's reset net
set spare ""
set reset ""
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^spare_} [$inst getName]]} {
        if {$spare eq ""} {
            set spare $inst
        }
    } elseif {$reset eq ""} {
        set net [[$inst findITerm RESET_B] getNet]
        if {$net ne "NULL" && ![regexp {tie|TIE|^spare_} [$net getName]]} {
            set reset $net
        }
    }
}
if {$spare eq "" || $reset eq ""} {
    error "spare_reset_live: no spare flop or no reset net found"
}

# Move the spare's reset onto the functional net
set pin [$spare findITerm RESET_B]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $reset
puts "spare_reset_live: RESET_B of [$spare getName] moved to [$reset getName]"
write_db $odb_file
