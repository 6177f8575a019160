ifndef PNR_MK
PNR_MK := 1

PNR := laypnr
PNR_THREADS ?= $(THREADS)
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)

endif
