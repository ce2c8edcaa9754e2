# ECO PROOFS
# Two gate netlists, register by register, with scan held off and the scan outputs taken off both.
# Only exit 0 passes, so a proof left undecided fails. verdict.txt holds equal, different or
# undecided. One shell command, so that a recipe can expect it to fail.
# $(1) work folder, $(2) golden, $(3) candidate
NETLIST_EQUIVALENCE_INPUTS = $(TOOLS_DIR)/eqcheck_job.py flow/cut_scan_outputs.py
netlist_equivalence = { rm -rf $(1) && mkdir -p $(1)/netlists && \
  python3 flow/cut_scan_outputs.py $(2) $(1)/netlists/golden.v && \
  python3 flow/cut_scan_outputs.py $(3) $(1)/netlists/candidate.v && \
  python3 $(TOOLS_DIR)/eqcheck_job.py --top $(DESIGN) --liberty $(SLOW_LIBERTY) $(MACRO_LIBERTY) --wall $(EQCHECK_WALL) \
  --threads $(THREADS) --netlists netlists/golden.v netlists/candidate.v > $(1)/job.yaml && \
  ( cd $$(realpath $(1)) || exit 1; start=$$(date +%s); $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  case $$status in 0) verdict=equal;; 1) verdict=different;; *) verdict=undecided;; esac; echo $$verdict > verdict.txt; \
  grep -E "Verdict|diagnosis" eqcheck.log; echo "proof: $$verdict (exit $$status) after $$(( $$(date +%s) - start )) s"; \
  exit $$status ); }
