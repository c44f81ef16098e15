# Capture mode of propus_bme: launch-on-capture with scan enable at the tester rate (ps, fF)

set core_period 10000
set sdc_mode capture
source [file join [file dirname [info script]] propus_bme.common.sdc]
