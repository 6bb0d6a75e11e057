# laypnr timing as sign-off reads it

# Time gate inputs one by one
# laypnr otherwise times a signal that drives several inputs of one gate as
# switching on all of them together, which moved port slacks by up to 11 ps
# against sign-off's timer (an OA332 with one net on A1, B1 and C1).
set_joint_inputs 0
