# Timer settings of the flat timing runs, the hand-off views and their read-back
# The layout tool's timer adds a delay where inputs of one gate carry the same
# signal and switch together; the sign-off's timer takes them one at a time.
set_joint_inputs 0
