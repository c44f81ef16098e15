# Functional mode of propus_bme (ps, fF)

set core_period 909
set sdc_mode func
source [file join [file dirname [info script]] propus_bme.common.sdc]
