# Scan shift mode of propus_bme (ps, fF)

set core_period 10000
set sdc_mode shift
source [file join [file dirname [info script]] propus_bme.common.sdc]
