# The router's own repair on a routed design: it extracts, repairs, routes the
# touched nets again and undoes any round that loses. Near a narrow miss it may
# also shorten late nets that go round and move the clocks of late registers.
repair_routed_timing {*}$::eco_repair_options -more_rounds -all_gains
