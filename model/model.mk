# Protocol models, run outside CI: make model, make model-bad

MODEL_RUN := sh model/run.sh
MODEL_MESSAGES := model/bde_messages.m
MODEL_PIPELINE := model/bde_pipeline.m

.PHONY: model model-bad

# The liveness pass is slow, so the safety properties run at three slots and the
# liveness properties at two.
model:
	@$(MODEL_RUN) messages_safety $(MODEL_MESSAGES) pass nolive PLAINSTART=0
	@$(MODEL_RUN) messages_liveness $(MODEL_MESSAGES) pass NSLOT=2 WOUT=1 EARLYCLEAR=0
	@$(MODEL_RUN) pipeline_safety $(MODEL_PIPELINE) pass nolive PLAINSTART=0
	@$(MODEL_RUN) pipeline_liveness $(MODEL_PIPELINE) pass NSLOT=2 ABORTS=0 WINDOWS=0

# Each broken variant must give a counterexample of its own property.
model-bad:
	@$(MODEL_RUN) messages_bug1 $(MODEL_MESSAGES) ': fence$$' BUG=1 nolive PLAINSTART=0
	@$(MODEL_RUN) messages_bug2 $(MODEL_MESSAGES) 'abort done with no burst outstanding' BUG=2 nolive PLAINSTART=0
	@$(MODEL_RUN) messages_bug3 $(MODEL_MESSAGES) 'batch record after its records' BUG=3 nolive PLAINSTART=0
	@$(MODEL_RUN) messages_bug4 $(MODEL_MESSAGES) 'unexpected R beat' BUG=4 nolive PLAINSTART=0
	@$(MODEL_RUN) messages_bug5 $(MODEL_MESSAGES) '^deadlock$$' BUG=5 nolive
	@$(MODEL_RUN) messages_bug6 $(MODEL_MESSAGES) 'record order' BUG=6 nolive PLAINSTART=0
	@$(MODEL_RUN) messages_bug7 $(MODEL_MESSAGES) 'invariant "ownership" failed' BUG=7 nolive PLAINSTART=0
	@$(MODEL_RUN) messages_bug8 $(MODEL_MESSAGES) 'bytes moved' BUG=8 nolive PLAINSTART=0
	@$(MODEL_RUN) messages_bug9 $(MODEL_MESSAGES) 'liveness property "abort can finish" violated' BUG=9 NSLOT=2 WOUT=1 PLAINSTART=0 EARLYCLEAR=0
	@$(MODEL_RUN) pipeline_bug1 $(MODEL_PIPELINE) ': release$$' BUG=1 FENCE=30 nolive PLAINSTART=0
	@$(MODEL_RUN) pipeline_bug2 $(MODEL_PIPELINE) 'record status' BUG=2 nolive PLAINSTART=0
	@$(MODEL_RUN) pipeline_bug3 $(MODEL_PIPELINE) 'liveness property "context [01] can finish" violated' BUG=3 NSLOT=2 ABORTS=0 WINDOWS=0
	@$(MODEL_RUN) pipeline_bug4 $(MODEL_PIPELINE) ': fence$$' BUG=4 nolive PLAINSTART=0
	@$(MODEL_RUN) pipeline_bug5 $(MODEL_PIPELINE) ': fence$$' BUG=5 nolive PLAINSTART=0
	@$(MODEL_RUN) pipeline_bug6 $(MODEL_PIPELINE) 'batch record after its records' BUG=6 nolive PLAINSTART=0
	@$(MODEL_RUN) pipeline_bug7 $(MODEL_PIPELINE) 'invariant "ownership" failed' BUG=7 nolive PLAINSTART=0
	@$(MODEL_RUN) pipeline_bug8 $(MODEL_PIPELINE) 'abort done with no burst outstanding' BUG=8 nolive PLAINSTART=0
	@$(MODEL_RUN) pipeline_bug9 $(MODEL_PIPELINE) 'record order' BUG=9 nolive PLAINSTART=0
	@$(MODEL_RUN) pipeline_release6 $(MODEL_PIPELINE) ': release$$' RELEASE=6 nolive PLAINSTART=0
	@$(MODEL_RUN) pipeline_fence6 $(MODEL_PIPELINE) 'fence release' FENCE=6 nolive PLAINSTART=0
