# the checker's report as one line of verdict, compare points and wall time,
# then one line for each compare point that differs
EQUIVALENCE_SUMMARY = python3 $(LAYOUT_EQUIVALENCE_ROOT)/tools/equivalence_report.py
