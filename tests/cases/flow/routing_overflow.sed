s/^set routing_adjustment .*/set routing_adjustment 0.3/
