# ============================================================================
# model.mk : Murphi checks of the ordering table and fence
# ============================================================================

MODEL_DIR := model/murphi
MODEL_RUN := $(MODEL_DIR)/run_model.sh
MODEL_MSG := $(MODEL_DIR)/ordering_msg.m
MODEL_PIPE := $(MODEL_DIR)/ordering_pipe.m

.PHONY: model model-msg model-pipe

model: model-msg model-pipe

# Message level
model-msg:
	$(MODEL_RUN) msg_axi_fence       $(MODEL_MSG) stuck pass SIDE=0
	$(MODEL_RUN) msg_axi_response    $(MODEL_MSG) stuck pass SIDE=1
	$(MODEL_RUN) msg_response_fence  $(MODEL_MSG) stuck pass SIDE=2
	$(MODEL_RUN) msg_reads           $(MODEL_MSG) stuck pass SIDE=3
	$(MODEL_RUN) msg_wrong_ack_on_issue $(MODEL_MSG) stuck \
	    "fence_ack while a write accepted before the fence" SIDE=0 VARIANT=1
	$(MODEL_RUN) msg_wrong_stale_report $(MODEL_MSG) stuck \
	    "fence_ack while a write accepted before the fence" SIDE=0 VARIANT=2
	$(MODEL_RUN) msg_wrong_b_on_accept $(MODEL_MSG) stuck \
	    "B sent before every beat of the burst" SIDE=1 VARIANT=3

# Cycle level
model-pipe:
	$(MODEL_RUN) pipe_writes_fence   $(MODEL_PIPE) off pass SCENARIO=0
	$(MODEL_RUN) pipe_read_stream    $(MODEL_PIPE) off pass SCENARIO=1
	$(MODEL_RUN) pipe_wrong_priority $(MODEL_PIPE) off \
	    "a requester waited more than three grants" SCENARIO=1 VARIANT=1
	$(MODEL_RUN) pipe_wrong_ack_on_issue $(MODEL_PIPE) off \
	    "fence_ack while a write accepted before the fence" SCENARIO=0 VARIANT=2
