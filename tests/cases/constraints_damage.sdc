source [file dirname [info script]]/../../flow/wacke_dpd.sdc

# A bound whose port does not exist, which the flow's check must refuse.
set_max_delay 941 -from [get_ports pkt_in_strobe]
