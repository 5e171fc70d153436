# Layout tool options

# Pad only the ends that miss the hold margin; by default hold repair also pads ends that meet it
set hold_repair_options {-hold_missed_only}
