# Single-input switching

# Time each input of a gate on its own, as OpenROAD does, also where two inputs share one net
set_joint_inputs 0
