ifndef TB_ECO_MK
TB_ECO_MK := 1

# The ECO bench runs the plusargs that its sign-off runs, one run per entry
# of the design file, with the entry's plusargs joined by commas.
ECO_TB_RUNS = $(shell python3 -c 'import json; print(" ".join(",".join(arg.lstrip("+") for arg in run.split()) for run in json.load(open("designs/ack_engine_eco.json"))["bench"]["plusargs"]))')

# the new case files are included from eco/tests/cases, outside the patch
$(BUILD)/eco/tb/obj/Vack_engine_tb $(BUILD)/eco/tb_base/obj/Vack_engine_tb: $(wildcard eco/tests/cases/*.svh)

endif
