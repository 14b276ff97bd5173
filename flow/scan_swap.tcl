# Sourced by the floorplan stage once the netlist is linked. Each plain rising-edge flop
# becomes the scan flop of its size and Vt, with its scan enable on the scan_en port. The scan
# inputs stay open until the chains are stitched after the first global placement.

# Synchronizer flops stay plain and off the chains: a chain link behind a first stage would
# give it a second reader. The module map of the synthesis run names their instances.
set off_chain_prefixes {}
set module_map [open $::env(FLOW_MODULE_MAP)]
while {[gets $module_map line] >= 0} {
    lassign [split $line "\t"] path module
    if {$module in {txs_reset_sync txs_sync}} {
        lappend off_chain_prefixes $path
    }
}
close $module_map

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set kept_plain 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set name [$inst getName]
    set synchronizer 0
    set plain_name [string map {\\ {}} $name]
    foreach prefix $off_chain_prefixes {
        if {[string first "$prefix." $plain_name] == 0} {
            set synchronizer 1
        }
    }
    if {$synchronizer} {
        incr kept_plain
        continue
    }

    # The scan flop has more pins than the plain one, so it replaces it under the same name.
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_flop [odb::dbInst_create $block $scan_master "$name.scan"]
    foreach pin {CLK D QN} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            $iterm disconnect
            [$scan_flop findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SE] connect $scan_enable
    incr scan_flops
}
puts "scan flops $scan_flops, plain synchronizer flops $kept_plain"
