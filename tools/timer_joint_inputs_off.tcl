# Timer setting of the layout tool for the slack correlation: its joint-input
# delay model off, which the sign-off timer lacks
set ::sta_joint_inputs 0
