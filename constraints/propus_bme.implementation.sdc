# Constraints that the layout flow repairs to (ps, fF): the functional mode with scan_en and test_mode free

set core_period 909
set sdc_mode implementation
source [file join [file dirname [info script]] propus_bme.common.sdc]
