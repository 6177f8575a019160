ifndef PNR_MK
PNR_MK := 1

PNR := laypnr
PNR_THREADS ?= $(THREADS)
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)

# warnings of the constraint reader for a name or clock that matches nothing
PNR_SDC_FAULTS := \[WARNING STA-[0-9]+\] .*(not found\.|there is no clock|does nothing|timed against no clock)

endif
