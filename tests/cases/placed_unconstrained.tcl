# Output without a delay
unset_output_delay [get_ports cprof_last]
