set core_period 1250
set usb_period 3200

# scan_en is left free, so that repair also sees the shift paths (scan_in to
# SI, QN to SI and the clock gates' test enables) and fixes their hold.
set scan_enable free

# the flow's sessions load the slow and the fast corner. port budgets count
# from the register that sign-off takes at the corner where each side binds
# (see port_reference in ssb_common.sdc).
set port_corners {max slow min fast}

source [file join [file dirname [info script]] ssb_common.sdc]
