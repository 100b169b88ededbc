# Tool commands of the ECO stage, included by eco/eco.mk

# changed points
# eqcheck compares the released synthesized netlist with the patched one, register by register,
# and the differing points go to a plain list. New and removed registers have no partner, so the
# run then ends without an answer for the points that read them, which the cone copy finds from
# the netlists' structure. It runs in the real folder, with its inputs one folder below.
ECO_LEC_CLOCKS := core_clk lnk0_clk lnk1_clk lnk2_clk lnk3_clk spi_sclk
ECO_LEC_LIBS = $(STD_LIB_SLOW) in/pads.lib $(SLOW_MACRO_LIBS)

# $(call eco_points_run,DIR,RELEASED,PATCHED)
define eco_points_run
rm -rf $(1) && mkdir -p $(1)/in
cp $(2) $(1)/in/released.v
cp $(3) $(1)/in/patched.v
sed '/^[[:space:]]*pad_cell[[:space:]]*:[[:space:]]*true[[:space:]]*;/d' $(IO_LIB_SLOW) > $(1)/in/pads.lib
cd "$$(realpath $(1))" && { $(LEC) in/released.v in/patched.v --top $(TOP) $(addprefix --lib ,$(ECO_LEC_LIBS)) \
  --paired $(addprefix --clock ,$(ECO_LEC_CLOCKS)) --const scan_en=0 --const test_mode=0 \
  --report points.json --log points.log --threads $(LEC_THREADS) --wall $(LEC_WALL_S) > points.out 2>&1; \
  echo $$? > points.status; }
tail -n 12 $(1)/points.out
python3 tools/lec_points.py $$(cat $(1)/points.status) $(1)/points.json $(1)/points.txt
endef

# ECO-only settings of the router: repair moves no released cell
ECO_HOOKS := tools/eco_hooks.tcl
