# Sequential equivalence of a surviving mutant with its module (eqcheck), included by flow/mutants.mk

PROOF_THREADS := 4
PROOF_WALL_S  := 300

# $(call proof_ref,RTL file,FILE) writes the golden from the patched copy of the module.
proof_ref = $(SYNTH) ref --top $(PROOF_MODULE) -G NUM_ENGINES=$(NUM_ENGINES) --threads $(PROOF_THREADS) \
	--findings $(2).findings -o $(2) $(1)

# eqcheck refuses a candidate of parameterized word cells or with an x on a gate pin, so the
# mutant is lowered to single-bit gates in Yosys, and its x tied to 0. The golden keeps its x
# under golden_x: free, so the pass holds for whatever value the x stands for.
# $(call proof_lower,RTL file,FILE)
proof_lower = yosys -q -l $(2).log -p 'read_slang -G NUM_ENGINES=$(NUM_ENGINES) --top $(PROOF_MODULE) $(1); \
	proc; opt_dff -nodffe -nosdff; techmap; setundef -zero; opt_clean -purge; write_verilog -noattr -noexpr $(2)'

# $(call proof_job,NAME)
proof_job = sed -e 's|@MODULE@|$(PROOF_MODULE)|g' -e 's|@NAME@|$(1)|g' -e 's|@THREADS@|$(PROOF_THREADS)|' \
	-e 's|@WALL@|$(PROOF_WALL_S)|' tools/mutant_proof.yaml > $(PROOF_DIR)/$(1).yaml

# $(call proof_run,NAME) runs the job in the real folder, as eqcheck refuses a path through a
# link, and leaves its exit code in status.
define proof_run
cd "$$(realpath $(PROOF_DIR))" && { $(LEC) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
  outputs=$$(sed -n 's/.*"outputs_compared":\([0-9]*\).*/\1/p' $(1).json); \
  registers=$$(sed -n 's/.*"stores":\[\([0-9]*\),\([0-9]*\)\].*/\1 and \2/p' $(1).json); \
  seconds=$$(sed -n 's/.*"resources":{"wall_s":\([0-9.]*\).*/\1/p' $(1).json); \
  echo "$(1): exit $$status, $$outputs outputs compared, $$registers registers, $$seconds s"; \
  grep -h -m 1 'Verdict' $(1).out | sed 's/^.*Verdict/  Verdict/'; }
endef
