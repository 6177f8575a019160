MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_SECONDS=$(MODEL_SECONDS) sh model/run.sh

.PHONY: model model-tools

# rumur comes from the Debian package of that name
model-tools:
	@command -v cc > /dev/null || { echo "model: a C compiler (cc) is needed"; exit 1; }
	@command -v rumur > /dev/null || { echo "model: rumur is missing, installing the Debian package rumur"; \
		apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v rumur > /dev/null || { echo "model: rumur could not be installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# message exchange with the specification's rules, then each superseded rule
model: model-tools
	$(MODEL_RUN) model/message.m message pass
	$(MODEL_RUN) model/message.m message_superseded_fatal \
		"fatal status on a WQE the responder did not reject" SUPERSEDED_FATAL=1
	$(MODEL_RUN) model/message.m message_superseded_erp \
		"restart PSN outside the outstanding WQEs" SUPERSEDED_ERP=1
	$(MODEL_RUN) model/message.m message_superseded_implied \
		"loss episode without a retransmit request" SUPERSEDED_IMPLIED=1

# state pipeline: the slice's post register over three operations, then a
# north register above it over two operations and over three of connection 0
# alone
	$(MODEL_RUN) model/pipeline.m pipeline pass
	$(MODEL_RUN) model/pipeline.m pipeline_north pass \
		NORTH_REGISTER=1 OPERATIONS=2 OTHER_POSTS=2
	$(MODEL_RUN) model/pipeline.m pipeline_north_single pass \
		NORTH_REGISTER=1 OTHER_POSTS=0

# variants that must fail: no S1 hold register, a post held only while the
# init is in S2, and the superseded init rule, which writes a post taken
# before the init into the ring behind it
	$(MODEL_RUN) model/pipeline.m pipeline_no_hold \
		"descriptor sees a state other than the reference" HOLD_REGISTER=0
	$(MODEL_RUN) model/pipeline.m pipeline_unheld \
		"init discards a post accepted after it" POST_WAITS_INIT=0
	$(MODEL_RUN) model/pipeline.m pipeline_superseded_init \
		"ring write other than the next kept post" SUPERSEDED_INIT=1 \
		NORTH_REGISTER=1 OPERATIONS=2 OTHER_POSTS=2
