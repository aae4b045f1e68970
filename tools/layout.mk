LAYOUT_TOOL ?= laypnr
LAYOUT_THREADS ?= 4
LAYOUT_CPUS ?= 0-$(shell echo $$(($(LAYOUT_THREADS) - 1)))
PICTURE_TOOL ?= openroad
TIMER_TOOL ?= sta

# $(call layout_command,script)
layout_command = taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit $(1)

# $(call run_layout,script,log)
run_layout = $(call layout_command,$(1)) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# $(call run_picture,script,log)
run_picture = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit $(1) \
  > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# $(call run_timer,script,log)
run_timer = taskset -c $(LAYOUT_CPUS) $(TIMER_TOOL) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit $(1) \
  > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
