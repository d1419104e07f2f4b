# The partition's constraints and an exception on a port it does not have
source constraints/hte_channel.func.sdc
set_false_path -from [get_ports trn_restart]
