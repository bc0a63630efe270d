# Constraints

# Read the SDC and treat every object it names but cannot find as an
# error, since OpenSTA only warns and then drops the constraint.
tee -variable sdc_log -quiet [list read_sdc $::env(SDC_FILE)]
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects|matched no).*$} $sdc_log]
foreach line $unmatched {
  puts "constraints: ERROR $line"
}
if {[llength $unmatched] > 0} {
  error "constraints: [llength $unmatched] SDC lines name nothing in $::env(SDC_FILE)"
}

# Fail on endpoints that no clock or delay constrains
# UNCONSTRAINED_ENDPOINTS=report lists them instead, for a level whose
# SDC or partition views are known to leave some open.
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
set findings [regexp -all -inline -line {^\s*\S.*$} $setup_log]
set mode [expr {[info exists ::env(UNCONSTRAINED_ENDPOINTS)] ? $::env(UNCONSTRAINED_ENDPOINTS) : "fail"}]
set severity [expr {$mode eq "report" ? "NOTE" : "ERROR"}]
foreach line $findings {
  puts "constraints: $severity $line"
}
if {[llength $findings] > 0 && $mode ne "report"} {
  error "constraints: check_setup finds unconstrained endpoints or unclocked registers"
}
puts "constraints: $::env(SDC_FILE) matches every object, [expr {[llength $findings] > 0 ? {with unconstrained endpoints listed above} : {and constrains every endpoint}}]"
