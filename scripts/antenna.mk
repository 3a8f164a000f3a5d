ANTENNA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ANTENNA_BUILD ?= $(ANTENNA_ROOT)/build/antenna
ANTENNA_GDS_ROOT ?= $(ANTENNA_ROOT)/build
ANTENNA_DECK = $(ANTENNA_BUILD)/strict.drc
ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_KLAYOUT ?= klayout
ANTENNA_PYTHON = $(or $(PYTHON_EXE),python3)
ANTENNA_CASES = $(ANTENNA_ROOT)/tests/cases/antenna

# the two levels run side by side, so their threads add up
ANTENNA_THREADS_quadrant = 1
ANTENNA_THREADS_spike_router = 2
ANTENNA_THREADS_bad = 2
ANTENNA_TIMEOUT = 3h

# the deck is written afresh on every call, so that a changed kit is seen
.PHONY: antenna-deck
antenna-deck:
	python3 $(ANTENNA_ROOT)/scripts/antenna_deck.py --kit-deck $(ANTENNA_KIT_DECK) --out $(ANTENNA_DECK)

# $(call antenna_run,gds,top cell,folder,threads)
# The GDS is copied first, so that a layout rebuilt during the run cannot mix
# into it. KLayout can exit 0 without having written its report, which the
# parser then fails as missing.
define antenna_run
rm -rf $(3) && mkdir -p $(3) && cp $(1) $(3)/input.gds && sha256sum $(1) > $(3)/input.sha256 && \
start=$$(date +%s) && \
timeout $(ANTENNA_TIMEOUT) $(ANTENNA_KLAYOUT) -b -r $(ANTENNA_DECK) -rd input=$(3)/input.gds -rd topcell=$(2) \
	-rd report=$(3)/antenna.lyrdb -rd log=$(3)/deck.log -rd threads=$(4) -rd run_mode=deep \
	> $(3)/klayout.log 2>&1; status=$$?; \
echo "klayout exit $$status after $$(( $$(date +%s) - start )) s with $(4) threads" > $(3)/time.txt; \
cat $(3)/time.txt; [ $$status -eq 0 ] || { tail -n 20 $(3)/klayout.log; exit 1; }
endef

# $(call antenna_judge,folder,level)
define antenna_judge
python3 $(ANTENNA_ROOT)/scripts/antenna_report.py --level $(2) $(1)/antenna.lyrdb > $(1)/summary.txt; \
status=$$?; cat $(1)/summary.txt; exit $$status
endef

antenna_gds = $(ANTENNA_GDS_ROOT)/$(1)/final.gds

define ANTENNA_LEVEL
.PHONY: antenna-strict-$(1)
antenna-strict-$(1): antenna-deck
	$$(call antenna_run,$$(call antenna_gds,$(1)),$(1),$$(ANTENNA_BUILD)/$(1),$$(ANTENNA_THREADS_$(1)))
	$$(call antenna_judge,$$(ANTENNA_BUILD)/$(1),$(1))
endef

$(eval $(call ANTENNA_LEVEL,quadrant))
$(eval $(call ANTENNA_LEVEL,spike_router))

# the top takes far longer, so both levels start at once whatever -j is given
.PHONY: antenna-strict antenna-strict-bad antenna-deck-bad antenna-report-bad
antenna-strict: antenna-deck
	( $(call antenna_run,$(call antenna_gds,quadrant),quadrant,$(ANTENNA_BUILD)/quadrant,$(ANTENNA_THREADS_quadrant)) ) & quadrant=$$!; \
	( $(call antenna_run,$(call antenna_gds,spike_router),spike_router,$(ANTENNA_BUILD)/spike_router,$(ANTENNA_THREADS_spike_router)) ) & top=$$!; \
	wait $$quadrant; ran=$$?; wait $$top; ran=$$(( ran | $$? )); \
	( $(call antenna_judge,$(ANTENNA_BUILD)/quadrant,quadrant) ); judged=$$?; \
	( $(call antenna_judge,$(ANTENNA_BUILD)/spike_router,spike_router) ); judged=$$(( judged | $$? )); \
	exit $$(( ran | judged ))

# The top without the diodes that the router places at the quadrants' edges.
# Passes when the check fails and every violation lies on a gate whose net
# crosses a quadrant's edge or held one of the removed diodes (a repair buffer
# can come between an edge net's gate and the edge after the diodes are
# placed). The deck and report cases below run first.
ANTENNA_BAD = $(ANTENNA_BUILD)/bad
ANTENNA_LEF = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

antenna-strict-bad: antenna-deck-bad antenna-report-bad antenna-deck
	mkdir -p $(ANTENNA_BAD)
	$(ANTENNA_PYTHON) $(ANTENNA_CASES)/remove_diodes.py $(call antenna_gds,spike_router) spike_router \
		$(ANTENNA_BAD)/spike_router.gds $(ANTENNA_BAD)/removed.txt
	$(call antenna_run,$(ANTENNA_BAD)/spike_router.gds,spike_router,$(ANTENNA_BAD)/run,$(ANTENNA_THREADS_bad))
	! ( $(call antenna_judge,$(ANTENNA_BAD)/run,spike_router) )
	$(ANTENNA_PYTHON) $(ANTENNA_ROOT)/scripts/antenna_locate.py --report $(ANTENNA_BAD)/run/antenna.lyrdb \
		--gds $(ANTENNA_BAD)/run/input.gds --top spike_router \
		--top-def $(ANTENNA_ROOT)/build/spike_router/final.def --quadrant-def $(ANTENNA_ROOT)/build/quadrant/final.def \
		--lef $(ANTENNA_LEF) --require-edge --removed $(ANTENNA_BAD)/removed.txt > $(ANTENNA_BAD)/located.txt; \
		status=$$?; cat $(ANTENNA_BAD)/located.txt; exit $$status
	@echo "strict antenna check fails on the top without its edge diodes as expected"

# the kit's deck with one edited text changed at a time; the deck must not be
# written from any of them
antenna-deck-bad:
	rm -rf $(ANTENNA_BAD)/deck
	python3 $(ANTENNA_CASES)/alter_deck.py $(ANTENNA_KIT_DECK) $(ANTENNA_BAD)/deck
	for deck in $(ANTENNA_BAD)/deck/edit*.drc; do \
		! python3 $(ANTENNA_ROOT)/scripts/antenna_deck.py --kit-deck $$deck --out $$deck.strict 2> $$deck.log || exit 1; \
		grep -q "holds 0 copies" $$deck.log || exit 1; \
		[ ! -e $$deck.strict ] || exit 1; \
	done
	@echo "the deck is not written from a kit's deck without the texts it edits, as expected"

# a truncated report, one without a rule, one with a violation and a missing
# one; the parser must fail on each
antenna-report-bad: antenna-strict-quadrant
	rm -rf $(ANTENNA_BAD)/report
	python3 $(ANTENNA_CASES)/break_report.py $(ANTENNA_BUILD)/quadrant/antenna.lyrdb $(ANTENNA_BAD)/report
	for name in truncated missing_rule violation absent; do \
		! python3 $(ANTENNA_ROOT)/scripts/antenna_report.py $(ANTENNA_BAD)/report/$$name.lyrdb \
			> $(ANTENNA_BAD)/report/$$name.txt || exit 1; \
	done
	grep -q "cannot be read" $(ANTENNA_BAD)/report/truncated.txt
	grep -q "rule Ant.b_Metal3 is missing" $(ANTENNA_BAD)/report/missing_rule.txt
	grep -q "FAIL .* 1 violations in Ant.b_Metal2$$" $(ANTENNA_BAD)/report/violation.txt
	grep -q "cannot be read" $(ANTENNA_BAD)/report/absent.txt
	@echo "the report parser fails on each broken report as expected"
