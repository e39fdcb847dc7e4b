MODEL_SRC     ?= murphi
MODEL_OUT     ?= build/murphi
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -O2 -mcx16

# Two threads and five minutes per verifier
MODEL_THREADS ?= 2
MODEL_TIME    ?= 300

# SIZES
# Each size sets constants of a model, and the others keep the values in the
# model file.

AL_BASE       := NFRONT=3,RESTART=0,NLOST=2,NDUP=0,NLOSS=0,NRXRST=0,NCORERST=0
AL_NUMBERING  := NFRONT=2,RESTART=1,NLOST=1,NDUP=1,NLOSS=0,NRXRST=0,NCORERST=0
AL_LINK       := NFRONT=2,RESTART=0,NLOST=1,NDUP=0,NLOSS=1,NRXRST=0,NCORERST=0
AL_RXRESET    := NFRONT=3,RESTART=0,NLOST=1,NDUP=0,NLOSS=0,NRXRST=1,NCORERST=0
AL_CORERESET  := NFRONT=2,RESTART=0,NLOST=1,NDUP=0,NLOSS=0,NRXRST=0,NCORERST=1
RMW_BASE      := NT=4,NSND=3,FAN=2,TREE=2,HOLD_MODE=0,REFUSE_MAX=4
RMW_DEEP      := NT=4,NSND=3,FAN=3,TREE=3,HOLD_MODE=0,REFUSE_MAX=4
RMW_HOLD      := NT=4,NSND=3,FAN=2,TREE=2,HOLD_MODE=1,REFUSE_MAX=5,IDLE_HOLD_ERROR=1
RMW_HOLD_DEEP := NT=4,NSND=3,FAN=3,TREE=3,HOLD_MODE=1,REFUSE_MAX=5,IDLE_HOLD_ERROR=1
RMW_HOLD_TIGHT := NT=4,NSND=3,FAN=2,TREE=2,HOLD_MODE=1,REFUSE_MAX=4,IDLE_HOLD_ERROR=1

# The refusal bound is lifted where a second refused block would stop the
# search short of the data error that the variant is meant to show.
RMW_UNBOUNDED := NT=4,NSND=3,FAN=2,TREE=2,HOLD_MODE=0,REFUSE_MAX=16

MODEL_PASS := \
  al_base:al_protocol:$(AL_BASE) \
  al_numbering:al_protocol:$(AL_NUMBERING) \
  al_link:al_protocol:$(AL_LINK) \
  al_rxreset:al_protocol:$(AL_RXRESET) \
  al_corereset:al_protocol:$(AL_CORERESET) \
  rmw_base:rmw_pipeline:$(RMW_BASE) \
  rmw_deep:rmw_pipeline:$(RMW_DEEP) \
  rmw_hold:rmw_pipeline:$(RMW_HOLD) \
  rmw_hold_deep:rmw_pipeline:$(RMW_HOLD_DEEP)

# Variants that break one rule each, with the error that must stop them.
MODEL_FAIL := \
  al_no_interlock:al_protocol:$(AL_BASE):VARIANT=1:readout.sounding.fully.resolved \
  al_linkdown_inflight:al_protocol:$(AL_LINK):VARIANT=2:commit.for.an.AL.already.resolved \
  al_flush_early:al_protocol:$(AL_RXRESET):VARIANT=3:deadlock \
  al_early_commit:al_protocol:$(AL_BASE):VARIANT=4:readout.read.a.state.of.another.sounding \
  al_keep_gen:al_protocol:$(AL_CORERESET):VARIANT=5:readout.of.an.AL.not.resolved \
  rmw_commit_at_last_read:rmw_pipeline:$(RMW_BASE):VARIANT=1:readout.read.of.a.row.being.written \
  rmw_interlock_at_start:rmw_pipeline:$(RMW_UNBOUNDED):VARIANT=2:readout.read.of.a.row.being.written \
  rmw_readout_priority:rmw_pipeline:$(RMW_BASE):VARIANT=3:update.lane.refused.by.the.arbiter \
  rmw_shared_select:rmw_pipeline:$(RMW_BASE):VARIANT=4:data.taken.from.the.wrong.bank \
  rmw_no_settle:rmw_pipeline:$(RMW_BASE):VARIANT=5:two.reads.on.one.bank.read.port \
  rmw_quick_lane:rmw_pipeline:$(RMW_UNBOUNDED):VARIANT=6:two.reads.on.one.bank.read.port \
  rmw_hold_late_run:rmw_pipeline:$(RMW_HOLD):VARIANT=7:two.reads.on.one.bank.read.port \
  rmw_hold_without_reads:rmw_pipeline:$(RMW_BASE):IDLE_HOLD_ERROR=1:held.by.an.update.block.that.reads.nothing \
  rmw_refusal_bound:rmw_pipeline:$(RMW_HOLD_TIGHT):VARIANT=0:readout.lane.refused.too.often

# BUILD ONE VERIFIER
# $(1) run name, $(2) model, $(3) constants as NAME=VALUE,NAME=VALUE,
# $(4) threads

model_comma := ,
model_field = $(word $(2),$(subst :, ,$(1)))
model_sets  = $(foreach kv,$(subst $(model_comma), ,$(1)),-e 's/^\(  $(word 1,$(subst =, ,$(kv))) *: \)[0-9]*;/\1$(word 2,$(subst =, ,$(kv)));/')

# Variants run on one thread, so their search order and trace are repeatable.

define model_verifier
$(MODEL_OUT)/$(1): $(MODEL_SRC)/$(2).m $(MODEL_SRC)/model.mk
	@mkdir -p $(MODEL_OUT)
	sed $(call model_sets,$(3)) $(MODEL_SRC)/$(2).m > $(MODEL_OUT)/$(1).m
	$(foreach kv,$(subst $(model_comma), ,$(3)),grep -q '^  $(word 1,$(subst =, ,$(kv))) *: $(word 2,$(subst =, ,$(kv)));' $(MODEL_OUT)/$(1).m &&) true
	$(RUMUR) --threads $(4) --deadlock-detection stuck \
	  --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $(MODEL_OUT)/$(1).c -lpthread
endef

$(foreach r,$(MODEL_PASS),$(eval $(call model_verifier,$(call model_field,$(r),1),$(call model_field,$(r),2),$(call model_field,$(r),3),$(MODEL_THREADS))))
$(foreach r,$(MODEL_FAIL),$(eval $(call model_verifier,$(call model_field,$(r),1),$(call model_field,$(r),2),$(call model_field,$(r),3)$(model_comma)$(call model_field,$(r),4),1)))

# RUNS
# A pass needs the verifier's own verdict and a non-empty state space, so a
# missing start state or a time-out never counts.

MODEL_PASS_NAMES := $(foreach r,$(MODEL_PASS),$(call model_field,$(r),1))
MODEL_FAIL_NAMES := $(foreach r,$(MODEL_FAIL),$(call model_field,$(r),1))

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%
	timeout $(MODEL_TIME) $< > $<.log 2>&1 || { tail -40 $<.log; exit 1; }
	grep -q 'No error found' $<.log
	grep -Eq '^[[:space:]]+[1-9][0-9]* states, ' $<.log
	grep -E '^[[:space:]]+[0-9]+ states, ' $<.log | tail -1 > $@.tmp
	mv $@.tmp $@

define model_expect_fail
$(MODEL_OUT)/$(1).fail: $(MODEL_OUT)/$(1)
	timeout $(MODEL_TIME) $$< > $$<.log 2>&1; test $$$$? -eq 1
	grep -q '$(2)' $$<.log
	grep -A2 'error trace for' $$<.log | tail -1 | sed 's/^[[:space:]]*//' > $$@.tmp
	mv $$@.tmp $$@
endef

$(foreach r,$(MODEL_FAIL),$(eval $(call model_expect_fail,$(call model_field,$(r),1),$(call model_field,$(r),5))))

.PHONY: model model-pass model-variants
model-pass: $(addprefix $(MODEL_OUT)/,$(addsuffix .pass,$(MODEL_PASS_NAMES)))
	@for n in $(MODEL_PASS_NAMES); do printf '%-26s %s\n' $$n "$$(cat $(MODEL_OUT)/$$n.pass)"; done

model-variants: $(addprefix $(MODEL_OUT)/,$(addsuffix .fail,$(MODEL_FAIL_NAMES)))
	@for n in $(MODEL_FAIL_NAMES); do printf '%-26s %s\n' $$n "$$(cat $(MODEL_OUT)/$$n.fail)"; done

model: model-pass model-variants
