model_build := build/model
model_rumur := rumur --threads 4 --colour off
model_cflags := -std=c11 -O2 -mcx16
model_limit := 300

model_runs := dac_messages dac_pipeline_invalidates dac_pipeline_fences
model_variants := late_accept tag_first stale_merge

model_files := $(foreach name,$(model_runs) $(model_variants:%=variant_%), \
  $(model_build)/$(name).m $(model_build)/$(name).c $(model_build)/$(name).verifier)

.PHONY: model model-variants
.SECONDARY: $(model_files)

model: $(model_runs:%=$(model_build)/%.pass)

model-variants: $(model_variants:%=$(model_build)/variant_%.fails)

# pipeline runs and variants
model_commands_invalidates := INVALIDATES
model_commands_fences := FENCES

model_setting_late_accept := FENCES LATE_ACCEPT 2
model_setting_tag_first := INVALIDATES TAG_FIRST 3
model_setting_stale_merge := INVALIDATES STALE_MERGE 3

model_expect_late_accept := fence done before an earlier check was answered
model_expect_tag_first := range tag over a half-written line
model_expect_stale_merge := granule tag over its own word

$(model_build)/dac_pipeline_%.m: model/dac_pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  COMMANDS: .*/  COMMANDS: $(model_commands_$*);/' $< > $@

$(model_build)/variant_%.m: model/dac_pipeline.m
	@mkdir -p $(@D)
	set -- $(model_setting_$*); \
	sed -e "s/^  COMMANDS: .*/  COMMANDS: $$1;/" -e "s/^  VARIANT: .*/  VARIANT: $$2;/" \
	    -e "s/^  FENCE_WAIT: .*/  FENCE_WAIT: $$3;/" $< > $@

# verifiers
$(model_build)/dac_messages.c: model/dac_messages.m
	@mkdir -p $(@D)
	$(model_rumur) --deadlock-detection stuck --output $@ $<

$(model_build)/%.c: $(model_build)/%.m
	$(model_rumur) --output $@ $<

$(model_build)/%.verifier: $(model_build)/%.c
	$(CC) $(model_cflags) -o $@ $< -lpthread

# a run that finds an error, or takes longer than the limit, fails
$(model_build)/%.pass: $(model_build)/%.verifier
	timeout $(model_limit) $< > $(model_build)/$*.log 2>&1 || { tail -n 60 $(model_build)/$*.log; exit 1; }
	grep -q 'No error found' $(model_build)/$*.log
	grep -E 'states, .* rules fired' $(model_build)/$*.log
	touch $@

# a variant passes when the model finds the error that it was written to show
$(model_build)/variant_%.fails: $(model_build)/variant_%.verifier
	! timeout $(model_limit) $< > $(model_build)/variant_$*.log 2>&1
	grep -q 'error(s) found' $(model_build)/variant_$*.log
	grep -q "$(model_expect_$*)" $(model_build)/variant_$*.log
	grep -E 'states, .* rules fired' $(model_build)/variant_$*.log
	touch $@

# Bench runs with an assertion on the fence unit inside the block. The bench
# itself must not reach into the design, because its netlist runs cannot, so
# the assertion wraps it in a build of its own.
model_watch := $(model_build)/watch
model_watch_sources := $(wildcard rtl/*.v) tb/dac_ref_model.sv tb/dac_tb_env.sv tb/dac_ref_cases.sv \
  tb/dac_axi_slave.sv tb/dac_check_port.sv tb/dac_ring_root.sv tb/dac_tb.sv tb/dac_fence_watch.sv

.PHONY: model-watch

model-watch: $(model_watch)/bench
	for run in fences workload core_reset 'random +seed=1'; do \
	  log=$(model_watch)/$${run%% *}.log; \
	  $< +verilator+seed+1 +test=$$run +period_ns=1.176 > $$log 2>&1; \
	  if ! grep -q '^BENCH PASS' $$log || grep -q '^ERROR' $$log; then grep '^ERROR' $$log | head -n 20; exit 1; fi; \
	  grep '^fence watch:' $$log; \
	done

$(model_watch)/bench: $(model_watch_sources) $(wildcard tb/models/*.v)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 \
	  --Mdir $(model_watch)/obj --top-module dac_fence_watch -o bench -Itb -Irtl \
	  $(wildcard tb/models/*.v) $(model_watch_sources) > $(model_watch)/build.log 2>&1 \
	  || { tail -n 20 $(model_watch)/build.log; exit 1; }
	cp $(model_watch)/obj/bench $@
