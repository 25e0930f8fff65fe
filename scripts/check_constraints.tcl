# fails on a constraint that names nothing and on an endpoint that no constraint reaches
source [file dirname [info script]]/../flow/common.tcl

read_libraries
read_db $build/$::env(CHECK_STAGE).odb
tee -variable sdc_log [list read_sdc $::env(CHECK_SDC)]
source $platform/setRC.tcl

set unmatched [regexp -all -line -nocase {^.*(not found|matches nothing|no valid objects|is empty).*$} $sdc_log]
foreach line [split $sdc_log \n] {
    if {[regexp -nocase {not found|matches nothing|no valid objects|is empty} $line]} {
        puts "unmatched: $line"
    }
}

# the scan data pins stay open until the chains are stitched
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
set unconstrained 0
set heading ""
foreach line [split $setup_log \n] {
    if {[regexp {^Warning: (.*)$} $line - heading]} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line - name]} {
        continue
    }
    if {[string match *unconstrained* $heading] && [regexp {/SCD$} $name]} {
        continue
    }
    puts "unconstrained: $heading $name"
    incr unconstrained
}

puts "constraints: $unmatched naming nothing, $unconstrained unconstrained or unclocked pins"
if {$unmatched > 0 || $unconstrained > 0} {
    exit 1
}
