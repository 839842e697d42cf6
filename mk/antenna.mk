# The kit's KLayout antenna deck on the final GDS (make antenna-deck)

ANTENNA_GDS ?= $(BUILD)/11_eco.gds
ANTENNA_DIR ?= $(BUILD)/antenna_deck
ANTENNA_THREADS ?= 3
ANTENNA_TIMEOUT ?= 4h
# ANTENNA_FAIL=0 reports violations without failing.
ANTENNA_FAIL ?= 1
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: antenna-deck

# run_drc.py exits 1 both on violations and on a failed run, so its status
# decides nothing here. The report does: it must hold every rule of the deck.
# Its --density_thr sets the threads of every deck it runs, this one too.
antenna-deck:
	@test -s $(ANTENNA_GDS) || { echo "FAIL antenna-deck: no $(ANTENNA_GDS)"; exit 1; }
	@test -f $(KIT_DRC)/run_drc.py -a -f $(KIT_DRC)/rule_decks/antenna.drc \
		|| { echo "FAIL antenna-deck: no antenna deck in $(KIT_DRC)"; exit 1; }
	@$(ANTENNA_PYTHON) -c "import klayout.db, klayout.rdb" && command -v klayout > /dev/null \
		|| { echo "FAIL antenna-deck: no klayout binary or module for $(ANTENNA_PYTHON)"; exit 1; }
	@rm -rf $(ANTENNA_DIR) && mkdir -p $(ANTENNA_DIR)
	@echo "antenna-deck: $(ANTENNA_GDS), $(ANTENNA_THREADS) threads"
	@start=$$(date +%s); \
	timeout $(ANTENNA_TIMEOUT) $(ANTENNA_PYTHON) $(KIT_DRC)/run_drc.py --path=$(abspath $(ANTENNA_GDS)) \
		--topcell=$(TOP) --antenna_only --density_thr=$(ANTENNA_THREADS) --run_dir=$(abspath $(ANTENNA_DIR)) \
		> $(ANTENNA_DIR)/run.log 2>&1; \
	echo "run_drc.py exit $$? after $$(( $$(date +%s) - start )) s" >> $(ANTENNA_DIR)/run.log
	@REPORT="$$(ls $(ANTENNA_DIR)/*_antenna.lyrdb 2>/dev/null)" ANTENNA_FAIL=$(ANTENNA_FAIL) \
		$(ANTENNA_PYTHON) -c "$$ANTENNA_COUNT" > $(ANTENNA_DIR)/summary.txt; status=$$?; \
	head -1 $(ANTENNA_DIR)/summary.txt; \
	if [ $$status -eq 2 ]; then tail -5 $(ANTENNA_DIR)/run.log; fi; exit $$status

# Exit 2 when the report is missing, cannot be read or lacks a rule, 1 on
# markers. A deck stopped part way can still write the rules it reached, so
# every rule must be there.
define ANTENNA_COUNT
import os, sys, traceback
import klayout.db
import klayout.rdb as rdb

def crashed(kind, error, trace):
    print(f"FAIL antenna-deck: cannot count the report ({kind.__name__}: {error})")
    traceback.print_exception(kind, error, trace)
    sys.stdout.flush()
    os._exit(2)

sys.excepthook = crashed

metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
rules = (["Ant.a", "Ant.c"] + [f"Ant.{r}_{m}" for m in metals for r in "be"]
         + [f"Ant.{r}_{v}" for v in vias for r in "df"] + ["Ant.g", "Ant.h", "Ant.i"])

paths = os.environ["REPORT"].split()
if len(paths) != 1:
    print(f"FAIL antenna-deck: {len(paths)} reports, the deck writes one")
    sys.exit(2)
try:
    report = rdb.ReportDatabase("antenna")
    report.load(paths[0])
except Exception as error:
    print(f"FAIL antenna-deck: cannot read {paths[0]}: {error}")
    sys.exit(2)

categories = {category.name(): category for category in report.each_category()}
missing = [rule for rule in rules if rule not in categories]
if missing:
    print(f"FAIL antenna-deck: report lacks {len(missing)} rules ({' '.join(missing)})")
    sys.exit(2)

counts = {name: category.num_items() for name, category in categories.items()}
total = sum(counts.values())
broken = ", ".join(f"{name} {count}" for name, count in counts.items() if count)
# every rule, its first locations in um and the ratio that the rule compares
short = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
         "TopMetal1": "tm1", "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3",
         "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}
ratio_tag = {f"Ant.{r}_Metal1": "m1_ratio" for r in "be"}
ratio_tag.update({f"Ant.{r}_{m}": f"sum_m1_{short[m]}" for m in metals[1:] for r in "be"})
ratio_tag.update({f"Ant.{r}_Via1": "sum_v1" for r in "df"})
ratio_tag.update({f"Ant.{r}_{v}": f"sum_v1_{short[v]}" for v in vias[1:] for r in "df"})
lines = []
for name, category in categories.items():
    lines.append(f"{name} {counts[name]}")
    for index, item in enumerate(report.each_item_per_category(category.rdb_id())):
        if index == 5:
            break
        place = ""
        tags = {}
        for value in item.each_value():
            if value.tag_id:
                tags[report.tag_name(value.tag_id)] = value.float() if value.is_float() else value.to_s()
            elif not place and (value.is_box() or value.is_polygon()):
                box = value.box() if value.is_box() else value.polygon().bbox()
                place = f"({box.left:.2f}, {box.bottom:.2f}) ({box.right:.2f}, {box.top:.2f})"
        ratio = f" ratio {tags[ratio_tag[name]]:.1f}" if ratio_tag.get(name) in tags else ""
        diode = f" has_diode {tags['has_diode']:.0f}" if "has_diode" in tags else ""
        lines.append(f"  {report.cell_by_id(item.cell_id()).name()} {place}{ratio}{diode}")

# With ANTENNA_STAND set (the strict deck), a metal marker (Ant.b or Ant.e)
# whose ratio is at most that figure stands and is listed; every other
# marker counts, and a marker whose ratio cannot be read counts too.
name = os.environ.get("ANTENNA_NAME", "antenna-deck")
stand = float(os.environ.get("ANTENNA_STAND") or 0)
standing = []
if stand:
    for cat_name, category in categories.items():
        if not counts[cat_name] or not cat_name.startswith(("Ant.b_", "Ant.e_")):
            continue
        for item in report.each_item_per_category(category.rdb_id()):
            tags = {report.tag_name(v.tag_id): v.float() for v in item.each_value() if v.tag_id and v.is_float()}
            ratio = tags.get(ratio_tag[cat_name])
            if ratio is not None and ratio <= stand:
                standing.append(f"{cat_name} ratio {ratio:.1f}")
    total -= len(standing)

fail = total and os.environ["ANTENNA_FAIL"] != "0"
verdict = "FAIL" if fail else "PASS" if not (total or standing) else "WARN"
print(f"{verdict} {name}: {total} markers" + (f" over {stand:g}" if stand else "")
      + (f" ({broken})" if broken else "") + (f"; {len(standing)} standing at or under {stand:g}" if standing else ""))
for line in standing:
    print(f"  standing: {line}")
print("\n".join(lines))
sys.exit(1 if fail else 0)
endef
export ANTENNA_COUNT

# The kit's antenna deck in a strict form (make antenna-strict)
# The kit's deck counts a diode, and a driver's diffusion, for a net once
# either joins it on any metal, and it reads the hardened blocks' abstracts
# only as far as their GDS goes. This copy counts a diode or driver on a
# layer's check only where the metal up to that layer joins it, and drops
# the deck's separate ratio with a diode: three substitutions in a run-time
# copy under the build folder, each of which must take, or the check fails.
# It runs on the final GDS with the SRAMs' own metal and gates. A metal
# marker whose ratio is at most ANTENNA_STRICT_STAND (220, against the
# technology LEF's 200) may stand and is listed; any other marker fails.
ANTENNA_STRICT_GDS ?= $(ANTENNA_GDS)
ANTENNA_STRICT_TOP ?= $(TOP)
ANTENNA_STRICT_DIR ?= $(BUILD)/antenna_strict
ANTENNA_STRICT_STAND ?= 220
ANTENNA_STRICT_THREADS ?= 4
KIT_ANTENNA_DECK = $(KIT_DRC)/rule_decks/antenna.drc

.PHONY: antenna-strict antenna-strict-cases

antenna-strict:
	@test -s $(ANTENNA_STRICT_GDS) || { echo "FAIL antenna-strict: no $(ANTENNA_STRICT_GDS)"; exit 1; }
	@test -f $(KIT_ANTENNA_DECK) || { echo "FAIL antenna-strict: no antenna deck $(KIT_ANTENNA_DECK)"; exit 1; }
	@command -v klayout > /dev/null && $(ANTENNA_PYTHON) -c "import klayout.db, klayout.rdb" \
		|| { echo "FAIL antenna-strict: no klayout binary or module for $(ANTENNA_PYTHON)"; exit 1; }
	@rm -rf $(ANTENNA_STRICT_DIR) && mkdir -p $(ANTENNA_STRICT_DIR)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)/rule_decks'|" $(KIT_ANTENNA_DECK) > $(ANTENNA_STRICT_DIR)/strict.drc
	@d=$(ANTENNA_STRICT_DIR)/strict.drc; \
	grep -qF "put('has_diode', 0)" $$d && grep -qF '{ "d" => diode, var =>' $$d \
		&& grep -qF "area(d) > 0.16 ? 0 : area(#{var}) / area" $$d && grep -qF "script_dir = '$(KIT_DRC)/rule_decks'" $$d \
		|| { echo "FAIL antenna-strict: a substitution did not take on $(KIT_ANTENNA_DECK)"; exit 1; }
	@echo "antenna-strict: $(ANTENNA_STRICT_GDS), $(ANTENNA_STRICT_THREADS) threads"
	@start=$$(date +%s); \
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_STRICT_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_STRICT_GDS)) \
		-rd topcell=$(ANTENNA_STRICT_TOP) -rd report=$(abspath $(ANTENNA_STRICT_DIR))/antenna.lyrdb \
		-rd threads=$(ANTENNA_STRICT_THREADS) > $(ANTENNA_STRICT_DIR)/run.log 2>&1; \
	echo "klayout exit $$? after $$(( $$(date +%s) - start )) s" >> $(ANTENNA_STRICT_DIR)/run.log
	@REPORT="$$(ls $(ANTENNA_STRICT_DIR)/antenna.lyrdb 2>/dev/null)" ANTENNA_FAIL=1 ANTENNA_NAME=antenna-strict \
		ANTENNA_STAND=$(ANTENNA_STRICT_STAND) $(ANTENNA_PYTHON) -c "$$ANTENNA_COUNT" > $(ANTENNA_STRICT_DIR)/summary.txt; status=$$?; \
	head -1 $(ANTENNA_STRICT_DIR)/summary.txt; grep '^  standing' $(ANTENNA_STRICT_DIR)/summary.txt; \
	if [ $$status -eq 2 ]; then tail -5 $(ANTENNA_STRICT_DIR)/run.log; fi; exit $$status

# The strict deck's own cases, drawn by scripts/antenna_case.py: a gate whose Metal1
# plate gives a ratio of 240 must fail, one of 210 must stand (a warning),
# one of 100 must pass, and one of 240 whose plate joins a diode on Metal1
# must pass.
ANTENNA_CASES = build/antenna_cases
antenna-strict-cases:
	@mkdir -p $(ANTENNA_CASES)
	@status=0; for case in 240:FAIL 210:WARN 100:PASS 240diode:PASS; do \
		ratio=$${case%%:*}; want=$${case##*:}; gds=$(ANTENNA_CASES)/ratio_$$ratio.gds; \
		$(ANTENNA_PYTHON) scripts/antenna_case.py $$gds acase $${ratio%diode} \
			$$(case $$ratio in *diode) echo diode;; esac) > /dev/null || { echo "FAIL antenna-strict case $$ratio: no GDS"; status=1; continue; }; \
		got=$$($(MAKE) --no-print-directory antenna-strict ANTENNA_STRICT_GDS=$$gds ANTENNA_STRICT_TOP=acase \
			ANTENNA_STRICT_DIR=$(ANTENNA_CASES)/ratio_$$ratio ANTENNA_STRICT_THREADS=1 2>&1 | grep -E '^(PASS|FAIL|WARN) ' | head -1); \
		if [ "$${got%% *}" = "$$want" ]; then echo "PASS antenna-strict case ratio $$ratio: $$got"; \
		else echo "FAIL antenna-strict case ratio $$ratio: wanted $$want, got: $$got"; status=1; fi; \
	done; exit $$status
