# No crosstalk repair at the top

# laypnr's repair sharpens the edges of nets that run into or over the hardened slices, to about
# 71 ps against the library's 320 ps, for crosstalk that sign-off does not check. At global
# routing that alone took 907 buffers and 947 resized cells on 847 nets (run 17, RSZ-9972).
# The setting is kept in the database, so it is made once, on the first one.
set_signoff_parts -noise_cures 0
