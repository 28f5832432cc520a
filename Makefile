include mk/flow.mk
include mk/verify.mk
include mk/signoff.mk
include mk/views.mk
include mk/eco.mk

.DEFAULT_GOAL := test
