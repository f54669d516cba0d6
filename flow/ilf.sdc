source $::env(ILF_ROOT)/constraints/ilf_func.sdc

# scan_en stays free in the flow, so hold repair also covers the shift paths. Its own paths stay untimed,
# as in both sign-off modes, where it is a constant.
unset_case_analysis [get_ports scan_en]
