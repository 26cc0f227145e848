# Clock tree, routing and finishing
#
# Included by the Makefile after its level rules, whose restamp, run_stage and
# stage_scripts it uses. cts, route, eco, finish and eco_trial belong in its STAGES.

define route_rules
# Clock tree, repair and legalization
build/$(1)/cts.stamp: build/$(1)/4_place.odb FORCE
	$$(call restamp,build/$(1)/4_place.odb constraints/$(1)/flow.sdc $$(call stage_scripts,$(1),cts),cts)

build/$(1)/5_cts.odb: build/$(1)/cts.stamp
	@echo "clock tree: $(1)"
	$(call run_stage,$(1),,cts)

# Global and detailed routing
# The top balances its clock against the routed partitions' register latencies.
build/$(1)/route.stamp: build/$(1)/5_cts.odb FORCE
	$$(call restamp,build/$(1)/5_cts.odb constraints/$(1)/flow.sdc $$(call stage_scripts,$(1),route) \
	  $(if $(filter giau_gre,$(1)),$(foreach level,$(PARTITIONS),build/$(level)/6_final.odb build/$(level)/6_final.spef)),route)

build/$(1)/6_route.odb: build/$(1)/route.stamp
	@echo "routing: $(1)"
	$(call run_stage,$(1),,route)

# Repair on the extracted routed database
build/$(1)/eco.stamp: build/$(1)/6_route.odb FORCE
	$$(call restamp,build/$(1)/6_route.odb constraints/$(1)/flow.sdc $$(call stage_scripts,$(1),eco),eco)

build/$(1)/6_eco.odb: build/$(1)/eco.stamp
	@echo "routed repair: $(1)"
	$(call run_stage,$(1),,eco)

# Fill, GDS, netlist, parasitics and, for a partition, its routed views
build/$(1)/finish.stamp: build/$(1)/6_eco.odb FORCE
	$$(call restamp,build/$(1)/6_eco.odb constraints/$(1)/flow.sdc $$(call stage_scripts,$(1),finish) \
	  flow/scripts/merge_gds.py flow/scripts/picture.py \
	  $(if $(filter giau_gre,$(1)),$(foreach level,$(PARTITIONS),build/$(level)/6_final.gds)),finish)

build/$(1)/6_final.gds: build/$(1)/finish.stamp
	@echo "finish: $(1)"
	$(call run_stage,$(1),,finish)

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1): build/$(1)/5_cts.odb
route-$(1): build/$(1)/6_route.odb
eco-$(1): build/$(1)/6_eco.odb
final-$(1): build/$(1)/6_final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# Routing trial of the second revision's pin order on the placed top
.PHONY: eco-trial
eco-trial: build/giau_gre/4_place.odb
	$(call run_stage,giau_gre,REVISION=base,eco_trial,_base)
	$(call run_stage,giau_gre,REVISION=eco,eco_trial,_eco)
