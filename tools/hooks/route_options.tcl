# The router stops on its own once the time limit has passed.
lappend ::route_options -droute_time_limit $::route_time_limit
