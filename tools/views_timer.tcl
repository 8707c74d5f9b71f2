# Timer settings for the block views

# Time each input of a gate alone, as the sign-off timer does. By default the layout tool times
# inputs that share one net as switching together, which made the AHB-Lite input arcs of the
# views up to 15 ps slower than the block timed by the sign-off timer.
set_joint_inputs 0
