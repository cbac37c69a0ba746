# False path to a misspelled port
set_false_path -to [get_ports cprof_lst]
