# Proofs for mutants of the sign-off's draw that change no output of the design, and property checks that
# catch those the bench misses. Each job also builds a copy of the RTL that carries a test case's patch, and
# its controls must fail.

FORMAL_BUILD := $(BUILD)/formal
SBY ?= sby

.PHONY: proofs test-proofs

# Copy of the RTL with a patch: JOB, patch, sources of its level
define mutated_copy
$(FORMAL_BUILD)/$(1)/rtl/patched: $(3) $(2)
	rm -rf $(FORMAL_BUILD)/$(1)/rtl && mkdir -p $(FORMAL_BUILD)/$(1)
	cp -r rtl $(FORMAL_BUILD)/$(1)/rtl
	patch -p1 -d $(FORMAL_BUILD)/$(1) < $(2)
	touch $$@
endef

$(eval $(call mutated_copy,late_q_finish,tests/cases/late_q_at_finish/late_q_sum.patch,$(PART_RTL)))
$(eval $(call mutated_copy,load_wait_clear,tests/cases/load_wait_accumulates/clear.patch,$(PART_RTL)))
$(eval $(call mutated_copy,rate_gate_clock,tests/cases/rate_gate_inverted/rate_clock.patch,$(PART_RTL)))
$(eval $(call mutated_copy,rate_gate_part,tests/cases/rate_gate_inverted/rate_clock.patch,$(PART_RTL)))
$(eval $(call mutated_copy,spoof_flags,tests/cases/spoof_clear_any_group/spoof_clear.patch,$(TOP_RTL)))
$(eval $(call mutated_copy,loop_integral,tests/cases/integral_exponent_odd/exponent.patch,$(TOP_RTL)))
$(eval $(call mutated_copy,integral_step,tests/cases/integral_step_every_cycle/step.patch,$(TOP_RTL)))

# A task that must pass: JOB, TASK
define proof_task
$(FORMAL_BUILD)/$(1)/$(2)/PASS: formal/$(1).sby $(FORMAL_BUILD)/$(1)/rtl/patched $(wildcard formal/*.sv formal/$(1).*)
	nice $(SBY) -f formal/$(1).sby -d $(FORMAL_BUILD)/$(1)/$(2) $(2) > /dev/null \
	  || (grep -E 'ERROR|failed|DONE' $(FORMAL_BUILD)/$(1)/$(2)/logfile.txt | tail -5; exit 1)
endef

# A control that must fail on the lines that it lists: JOB, TASK, expected line
define control_task
$(FORMAL_BUILD)/$(1)/$(2)/FAIL: formal/$(1).sby $(FORMAL_BUILD)/$(1)/rtl/patched $(wildcard formal/*.sv formal/$(1).*)
	if nice $(SBY) -f formal/$(1).sby -d $(FORMAL_BUILD)/$(1)/$(2) $(2) > /dev/null; then \
	  echo "control $(1) $(2) passed"; exit 1; fi
	grep -m1 -F '$(3)' $(FORMAL_BUILD)/$(1)/$(2)/logfile.txt
	touch $$@
endef

$(eval $(call proof_task,late_q_finish,bounded))
$(eval $(call proof_task,late_q_finish,induction))
$(eval $(call proof_task,load_wait_clear,bounded))
$(eval $(call proof_task,rate_gate_clock,bounded))
$(foreach stage,1 2 3 4 5 6 7,$(eval $(call proof_task,rate_gate_clock,rules_$(stage))))
$(eval $(call proof_task,rate_gate_clock,rules_cover))
$(foreach task,lanes lanes_cover ports,$(eval $(call proof_task,rate_gate_part,$(task))))
$(eval $(call proof_task,spoof_flags,bounded))
$(eval $(call proof_task,spoof_flags,unbounded))
$(eval $(call proof_task,loop_integral,bounded))
$(eval $(call proof_task,loop_integral,unbounded))
$(eval $(call proof_task,integral_step,bounded))
$(eval $(call proof_task,integral_step,induction))
$(eval $(call control_task,late_q_finish,control,failed assertion))
$(eval $(call control_task,late_q_finish,induction_control,unproven))
$(eval $(call control_task,load_wait_clear,control,failed assertion))
$(eval $(call control_task,rate_gate_clock,control,failed assertion))
$(eval $(call control_task,rate_gate_clock,unbounded,failed assertion))
$(eval $(call control_task,rate_gate_clock,rules_control,failed assertion rate_gate_rules.copy_rate_loaded))
$(eval $(call control_task,rate_gate_clock,rules_start_control,failed assertion rate_gate_rules.phase_same))
$(eval $(call control_task,rate_gate_part,control_unread,failed assertion part_lane_checks.pass_start_when_ready))
$(eval $(call control_task,rate_gate_part,control_any,failed assertion rate_gate_part_rules._witness_.assert_flatten_u_miter))
$(eval $(call control_task,spoof_flags,control,failed assertion spoof_flag_env.clear_only_own_write))
$(eval $(call control_task,spoof_flags,unbounded_control,failed assertion spoof_flag_env.clear_only_own_write))
$(eval $(call control_task,loop_integral,control,failed assertion loop_engine_env.integral_))
$(eval $(call control_task,loop_integral,unbounded_control,failed assertion loop_engine_env.integral_))
$(eval $(call control_task,integral_step,control,failed assertion miter.))
$(eval $(call control_task,integral_step,induction_control,Found 20 unproven))

PROOF_TASKS := late_q_finish/bounded late_q_finish/induction load_wait_clear/bounded \
  rate_gate_clock/bounded $(foreach stage,1 2 3 4 5 6 7,rate_gate_clock/rules_$(stage)) rate_gate_clock/rules_cover \
  rate_gate_part/lanes rate_gate_part/lanes_cover rate_gate_part/ports spoof_flags/bounded spoof_flags/unbounded \
  loop_integral/bounded loop_integral/unbounded integral_step/bounded integral_step/induction
CONTROL_TASKS := late_q_finish/control late_q_finish/induction_control load_wait_clear/control \
  rate_gate_clock/control rate_gate_clock/unbounded rate_gate_clock/rules_control rate_gate_clock/rules_start_control \
  rate_gate_part/control_unread \
  rate_gate_part/control_any spoof_flags/control \
  spoof_flags/unbounded_control \
  loop_integral/control loop_integral/unbounded_control integral_step/control integral_step/induction_control

proofs: $(addsuffix /PASS,$(addprefix $(FORMAL_BUILD)/,$(PROOF_TASKS)))
	for task in $(PROOF_TASKS); do grep -h DONE $(FORMAL_BUILD)/$$task/logfile.txt; done

test-proofs: $(addsuffix /FAIL,$(addprefix $(FORMAL_BUILD)/,$(CONTROL_TASKS)))
