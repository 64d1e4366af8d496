# PHY VIEWS
PHY_VIEWS_BUILD := build/phy_views
PHY_VIEWS_FILES := views/ddr5_phy.lef views/ddr5_phy_ss.lib views/ddr5_phy_tt.lib views/ddr5_phy_ff.lib

# Each bad case names the fault planted and the check item that must fail on it
PHY_VIEWS_BAD_CASES := \
	obs_over_pins:lef/obs_clearance/M5 \
	ck_ref_outside_pll:lef/pll_corner \
	stripe_into_pll:lef/supply \
	ff_hold_short:lib/ff/inputs \
	ss_output_early:lib/ss/outputs \
	tt_pin_dropped:lib/tt/pins \
	stale_view:regen/ddr5_phy.lef

.PHONY: views check-views check-views-fails

views:
	tclsh views/gen_phy_views.tcl -out views

check-views:
	mkdir -p $(PHY_VIEWS_BUILD)/check
	python3 tests/check_phy_views.py --views views --work $(PHY_VIEWS_BUILD)/check \
		> $(PHY_VIEWS_BUILD)/check.log 2>&1; \
		status=$$?; \
		cat $(PHY_VIEWS_BUILD)/check.log; \
		exit $$status

check-views-fails:
	@for entry in $(PHY_VIEWS_BAD_CASES); do \
		fault=$${entry%%:*}; \
		item=$${entry#*:}; \
		dir=$(PHY_VIEWS_BUILD)/bad/$$fault; \
		rm -rf $$dir; \
		mkdir -p $$dir; \
		cp $(PHY_VIEWS_FILES) $$dir/ || exit 1; \
		tclsh tests/cases/bad_phy_views/break_views.tcl $$fault $$dir || exit 1; \
		if python3 tests/check_phy_views.py --views $$dir --work $$dir/check > $$dir/check.log 2>&1; then \
			echo "$$fault: the check passed a bad view"; \
			exit 1; \
		fi; \
		if ! grep -q "^FAIL $$item:" $$dir/check.log; then \
			echo "$$fault: $$item did not fail (see $$dir/check.log)"; \
			exit 1; \
		fi; \
		echo "$$fault: $$item fails as it should"; \
	done
