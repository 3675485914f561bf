# Reference model self-check

.PHONY: model-check model-check-selftest

MODEL_CHECK_BUILD ?= build/model_check
MODEL_CHECK_PKG ?= model/bfe_model_pkg.sv

# build the model's own check and run it; only its pass line counts
define model_check
	rm -rf $(1) && mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --Mdir $(1)/obj -o check \
	  --top-module bfe_model_check $(2) model/bfe_model_check.sv > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	$(1)/obj/check > $(1)/run.log 2>&1 || { tail -20 $(1)/run.log; exit 1; }
	grep -h 'model check\|MODEL CHECK' $(1)/run.log
endef

model-check:
	$(call model_check,$(MODEL_CHECK_BUILD),$(MODEL_CHECK_PKG))
	grep -qx 'MODEL CHECK PASS' $(MODEL_CHECK_BUILD)/run.log

# The self-test breaks one scrambler tap in a copy of the model, and the check
# must then fail
model-check-selftest:
	mkdir -p $(MODEL_CHECK_BUILD)_bad
	sed 's/plain ^ (history >> 25)/plain ^ (history >> 24)/' $(MODEL_CHECK_PKG) > $(MODEL_CHECK_BUILD)_bad/bfe_model_pkg.sv
	! cmp -s $(MODEL_CHECK_PKG) $(MODEL_CHECK_BUILD)_bad/bfe_model_pkg.sv
	$(call model_check,$(MODEL_CHECK_BUILD)_bad/run,$(MODEL_CHECK_BUILD)_bad/bfe_model_pkg.sv)
	grep -q 'MODEL CHECK FAIL' $(MODEL_CHECK_BUILD)_bad/run/run.log
	@echo "model-check-selftest: the check fails on a model with a broken scrambler tap"
