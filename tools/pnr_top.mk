ifndef PNR_TOP_MK
PNR_TOP_MK := 1

# the top's layout runs on six threads whatever THREADS says
TOP_PNR ?= laypnr
TOP_PNR_THREADS := 6
TOP_PNR_RUN = $(TOP_PNR) -exit -no_init -no_splash -threads $(TOP_PNR_THREADS)

# The layout tool's repairs buffer every net into or over a hardened block
# against crosstalk, which no sign-off limit asks for: 6,800 buffers at the
# first global route of the top. They may also take out a port's lone
# buffer, which sign-off asks for at every port. Both settings are kept in
# the database.
TOP_PNR_SETUP := set_signoff_parts -noise_cures 0; set_opt_config -keep_port_buffers 1

endif
