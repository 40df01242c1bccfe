# Register link with late-resolving synchronizers

LINK_DIR := build/link
LINK_SYNCS := u_reg_port.u_request_sync,u_reg_port.u_ack_sync
LINK_SEEDS ?= 1 2 3
LINK_PERCENT ?= 50
LINK_WINDOW ?= 16
LINK_ACCESS_TESTS ?= $(filter-out core_reset,$(BENCH_TESTS))
LINK_PLUSARGS := +link_late=$(LINK_SYNCS) +link_late_percent=$(LINK_PERCENT)

# Write the file list $(1) with the RTL files $(2), the link's synchronizer
# model in place of rtl/sync_2ff.sv and the link monitor bound in
define link_list
	@mkdir -p $(dir $(1))
	@test -n "$(filter rtl/sync_2ff.sv,$(2))" || { echo "link: rtl/sync_2ff.sv is not among the sources"; exit 1; }
	@printf -- '-v %s\n' $(BYPASS_CELL_MODELS) > $(1)
	@printf '%s\n' $(patsubst rtl/sync_2ff.sv,verif/link_sync_2ff.sv,$(2)) $(BYPASS_SRAM_MODELS) \
	  tb/azores_mv_tb.sv verif/link_monitor.sv >> $(1)
endef

# Read the counts from the log that the shell variable log names, and set ok
# when the run passed: exit 0, the bench's verdict, no error of the access
# check, and late resolutions in both synchronizers
LINK_JUDGE = flush=$$(sed -n 's/^link coverage: \([0-9]*\) acknowledges seen while flushing.*/\1/p' $$log); \
  stale=$$(sed -n 's/^link coverage: .*flushing, \([0-9]*\) stale tags.*/\1/p' $$log); \
  requests=$$(sed -n 's/^link accesses: \([0-9]*\) requests.*/\1/p' $$log); \
  twice=$$(sed -n 's/^link accesses: .*reset, \([0-9]*\) made twice.*/\1/p' $$log); \
  late=$$(grep -cE '^link sync: .* passed [1-9][0-9]* of them one edge late' $$log); \
  verdict=$$(grep -m1 -oE '^BENCH (PASS|FAIL)' $$log || echo "no bench verdict"); \
  errors=$$(sed -n 's/^link accesses: .*, \([0-9]*\) errors$$/\1/p' $$log); \
  ok=1; \
  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -qE '^link accesses: .*, 0 errors$$' $$log && \
    [ "$$late" -eq $(words $(subst $(comma), ,$(LINK_SYNCS))) ] || ok=0

.PHONY: bench-link bench-link-selftest

# The core_reset run once for each seed of the model, with the window for
# late resolution opened at every core reset, must take both guarded
# branches. The other bench runs have no core reset that meets an access, so
# they cannot take them. In those runs every input change may resolve late,
# and the bench and the access check must pass.
bench-link:
	$(call link_list,$(LINK_DIR)/bench.f,$(RTL_FILES))
	@failed=0; for seed in $(LINK_SEEDS); do \
	  log=$(LINK_DIR)/core_reset_$$seed.log; \
	  $(call SIM_RUN,$(LINK_DIR)/bench.f,azores_mv_tb,1,+test=core_reset $(LINK_PLUSARGS) +link_late_seed=$$seed +link_late_window=$(LINK_WINDOW)) \
	    > $$log 2>&1; status=$$?; \
	  $(LINK_JUDGE); \
	  [ "$${flush:-0}" -gt 0 ] && [ "$${stale:-0}" -gt 0 ] || ok=0; \
	  if [ $$ok -eq 1 ]; then \
	    echo "link: core_reset seed $$seed passed, $$flush acknowledges seen while flushing, $$stale stale tags, $$requests requests checked, $$twice made twice after a core reset"; \
	  else \
	    echo "link: core_reset seed $$seed FAILED (exit $$status, $$verdict, $${errors:-no count of} access errors, $$late synchronizers late, $${flush:-no} acknowledges seen while flushing, $${stale:-no} stale tags), log $$log"; \
	    grep -m3 -E "ERROR|link monitor:" $$log; failed=1; \
	  fi; \
	done; \
	for test in $(LINK_ACCESS_TESTS); do \
	  log=$(LINK_DIR)/$$test.log; \
	  $(call SIM_RUN,$(LINK_DIR)/bench.f,azores_mv_tb,1,+test=$$test $(LINK_PLUSARGS) +link_late_seed=1 +link_late_window=0) \
	    > $$log 2>&1; status=$$?; \
	  $(LINK_JUDGE); \
	  if [ $$ok -eq 1 ]; then \
	    echo "link: $$test passed with late resolution anywhere, $$requests requests checked, $$flush acknowledges seen while flushing, $$stale stale tags"; \
	  else \
	    echo "link: $$test FAILED (exit $$status, $$verdict, $${errors:-no count of} access errors, $$late synchronizers late), log $$log"; \
	    grep -m3 -E "ERROR|link monitor:" $$log; failed=1; \
	  fi; \
	done; test $$failed -eq 0

# The access check must fail on a copy of reg_port.sv without the tag
# comparison. Its stale-tag count is then 0 by construction, so only the
# access check counts here.
bench-link-selftest:
	@mkdir -p $(LINK_DIR)/selftest
	@sed "s/ack_tag == request_tag/1'b1/g" rtl/reg_port.sv > $(LINK_DIR)/selftest/reg_port.sv
	@! cmp -s rtl/reg_port.sv $(LINK_DIR)/selftest/reg_port.sv || { echo "selftest: reg_port.sv was not changed"; exit 1; }
	$(call link_list,$(LINK_DIR)/selftest/bench.f,$(patsubst rtl/reg_port.sv,$(LINK_DIR)/selftest/reg_port.sv,$(RTL_FILES)))
	@seed=$(firstword $(LINK_SEEDS)); log=$(LINK_DIR)/selftest/core_reset_$$seed.log; \
	  $(call SIM_RUN,$(LINK_DIR)/selftest/bench.f,azores_mv_tb,1,+test=core_reset $(LINK_PLUSARGS) +link_late_seed=$$seed +link_late_window=$(LINK_WINDOW)) \
	    > $$log 2>&1; status=$$?; \
	  $(LINK_JUDGE); \
	  grep -m3 "link monitor:" $$log; grep -E "^(link (coverage|accesses)|BENCH)" $$log; \
	  if [ $$ok -eq 1 ] || ! grep -q "link monitor:" $$log; then \
	    echo "selftest: the access check passed the copy without the tag comparison (exit $$status)"; exit 1; fi
	@echo "selftest: the access check failed on the copy without the tag comparison, as it must"

# A write that a core reset met and a register reset then abandoned, against
# the next request (verif/reg_reset_tb.sv), at each rated clk_core period.
# Each run must pass and must reach the case at least REGRESET_MIN_EDGES
# times: the second request first seen at the edge where the block raises
# the abandoned write again.
REGRESET_DIR := build/regreset
REGRESET_PERIODS ?= 11.561 11.111 9.524
REGRESET_TRIALS ?= 48
REGRESET_MIN_EDGES ?= 1

# Write the file list $(1) with the RTL files $(2) and the bench
define regreset_list
	@mkdir -p $(dir $(1))
	@printf -- '-v %s\n' $(BYPASS_CELL_MODELS) > $(1)
	@printf '%s\n' $(2) $(BYPASS_SRAM_MODELS) verif/reg_reset_tb.sv >> $(1)
endef

# Run the bench on the file list $(1) into the folder $(2) at each period,
# and set the shell variable failed when a run did not pass
REGRESET_RUN = failed=0; for period in $(REGRESET_PERIODS); do \
	  log=$(2)/period_$$period.log; \
	  $(call SIM_RUN,$(1),reg_reset_tb,1,+period_ns=$$period +trials=$(REGRESET_TRIALS) +min_edges=$(REGRESET_MIN_EDGES)) \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^REGRESET PASS' $$log; then \
	    grep '^regreset:' $$log; \
	  else \
	    echo "regreset: clk_core $$period ns FAILED (exit $$status, $$(grep -m1 -oE '^REGRESET (PASS|FAIL)' $$log || echo no verdict)), log $$log"; \
	    grep '^regreset:' $$log; grep -m3 'FAIL ' $$log; failed=1; \
	  fi; \
	done

.PHONY: bench-reg-reset bench-reg-reset-selftest

bench-reg-reset:
	$(call regreset_list,$(REGRESET_DIR)/bench.f,$(RTL_FILES))
	@$(call REGRESET_RUN,$(REGRESET_DIR)/bench.f,$(REGRESET_DIR)); test $$failed -eq 0

# The bench must fail on a copy of reg_port.sv whose take does not wait for
# the access that the link still has to raise again after a core reset
bench-reg-reset-selftest:
	@mkdir -p $(REGRESET_DIR)/selftest
	@sed 's/ && !request_pending &&/ \&\&/' rtl/reg_port.sv > $(REGRESET_DIR)/selftest/reg_port.sv
	@! cmp -s rtl/reg_port.sv $(REGRESET_DIR)/selftest/reg_port.sv || { echo "selftest: reg_port.sv was not changed"; exit 1; }
	$(call regreset_list,$(REGRESET_DIR)/selftest/bench.f,$(patsubst rtl/reg_port.sv,$(REGRESET_DIR)/selftest/reg_port.sv,$(RTL_FILES)))
	@$(call REGRESET_RUN,$(REGRESET_DIR)/selftest/bench.f,$(REGRESET_DIR)/selftest); \
	  if [ $$failed -eq 0 ]; then echo "selftest: the bench passed the copy whose take does not wait for the pending access"; exit 1; fi
	@echo "selftest: the register-reset bench failed on the copy whose take does not wait for the pending access, as it must"
