# ============================================================================
# report_lines.tcl : flow/slew_check.tcl on a written report, read and unread
# ============================================================================

# The timer's report is replaced by the text below, so no design is needed.
# The first report is read into its two pins; the second has a line that
# the check cannot read, and the check must stop on it.
source flow/slew_check.tcl

proc report_check_types {args} {}
proc sta::redirect_string_begin {} {}
proc sta::redirect_string_end {} { return $::report }

set report {
max slew

Pin                                   Limit   Slew  Slack
---------------------------------------------------------
u_a/_50119_/B1                        320.0  336.9  -16.9 (VIOLATED)
ln_valid                              320.0  321.0   -1.0 (VIOLATED)
}
set pins [slew_pins 0]
if {$pins ne {{u_a/_50119_/B1 320.0 336.9} {ln_valid 320.0 321.0}}} {
  puts "slew check case: FAIL  the written report read as {$pins}"
  exit 1
}
puts "slew check case: written report read as [llength $pins] pins"

set report {
max slew

Pin                                   Limit   Slew  Slack
---------------------------------------------------------
u_a/_50119_/B1                        320.0  336.9  -16.9 (VIOLATED)
u_a/_50125_/B1                        320.0  n/a
}
if {![catch {slew_pins 0} message]} {
  puts "slew check case: FAIL  a report with an unread line was read"
  exit 1
}
puts "slew check case: $message"
exit 0
