ifndef PNR_TOP_MK
PNR_TOP_MK := 1

# the top's layout runs on four threads whatever THREADS says
TOP_PNR ?= laypnr
TOP_PNR_THREADS := 4
TOP_PNR_RUN = $(TOP_PNR) -exit -no_init -no_splash -threads $(TOP_PNR_THREADS)

endif
