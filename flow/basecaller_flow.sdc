# Base caller flow constraints

# Read the func constraints
set ::SIGNOFF_MODE func
source [file join [file dirname [info script]] basecaller.sdc]

# Leave scan_en free in the flow, so that repair also sees the shift paths and
# fixes their hold. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max $scan_share [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Drop the setup check from scan_en in the flow only. It switches only while
# the chains shift. Sign-off holds scan_en constant in both modes, at 0 in func
# and at 1 in shift, and does not time it. At the func period its tree to 4,900
# scan enables was the worst path, and repair took buffers out of it and broke
# the slew limit.
set_false_path -setup -from [get_ports scan_en]
