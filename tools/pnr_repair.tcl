# laypnr design repair

# Leave out the crosstalk cures
# Without a sign-off aim laypnr still sharpens edges on nets into and over
# hardened blocks and on resets, to a slew far under any limit of the
# libraries or the constraints. Timing-driven placement spent about 16,000
# buffers on them and repair after global routing 5,374, where no net broke
# a limit. The setting is kept in the database for the later steps.
set_signoff_parts -noise_cures 0
