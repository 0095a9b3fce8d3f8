# TIMER SETTINGS OF THE HAND-OFF VIEWS
# laypnr times the inputs of a gate that carry one net as switching together (set_joint_inputs 1,
# its default). The sign-off timer, openroad, times each input's arc on its own. On the 3.0 layout
# the two readings differ by 2.35 ps at one AO331x1 stage with A1 and B1 on one net, on the path
# from read_select[1] to hrdata[0], and a view written with inputs switching together is 4.6 ps
# slower still, with an attribute of laypnr's own on its pins (runs/29-view-timing.rst). The views
# and the flat timing that checks them therefore take each input on its own.
set_joint_inputs 0
