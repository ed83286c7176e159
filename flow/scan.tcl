# Scan flop swap

source flow/load.tcl

# Read the synthesized netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog build/flow/results/1_synth.v
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Tie scan inputs low until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# Swap DFFHQN flops for SDFH of the same drive and threshold. scan_replace
# fails on ASAP7, so the instances are rebuilt in odb under their own names.
# First synchronizer stages stay plain flops, outside every chain.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH, [llength $kept] synchronizer first stages kept"
foreach name $kept {
    puts "scan: kept $name"
}

# List the flops that no chain can take
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name] && [lsearch -exact $kept [$inst getName]] < 0} {
        puts "scan: not scannable [$inst getName] ($master_name)"
    }
}

save_stage build/flow/results/2_1_scan.odb
