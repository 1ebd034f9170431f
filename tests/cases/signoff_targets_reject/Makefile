# Bad input of the sign-off targets' check (checks/signoff_targets.py): the
# project's makefile, read from the project's root, with four sign-off
# recipes written over. Nothing here is meant to run.
#
#   signoff      signs off the A0 and B0 levels and runs no layout checks
#   lp2-signoff  signs off release 1.4's top and checks another top's layout
#   sp-release   checks two of the three configurations that it signs off
#   b1-release   names its checks' list by a variable that is not defined
#
# The other sign-off targets stay as the project writes them and must pass.

include Makefile

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(foreach config,$(SIGNOFF_CONFIGS),signoff-run-$(config)); \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

lp2-signoff:
	@status=0; \
	$(SIGNOFF) run signoff/cluster_lp2.toml -j $(SIGNOFF_JOBS) --out build/signoff/cluster_lp2 || status=1; \
	$(MAKE) --no-print-directory -k $(call layout_checks,cluster_lp) || status=1; \
	exit $$status

sp-release:
	@$(MAKE) --no-print-directory signoff-release-cluster_sp
	@$(MAKE) --no-print-directory -k $(call layout_checks,pe_tile_sp cluster_sp)

b1-release:
	@$(MAKE) --no-print-directory signoff-release-cluster_b1
	@$(MAKE) --no-print-directory -k $(call layout_checks,$(B1_LAYOUTS))
