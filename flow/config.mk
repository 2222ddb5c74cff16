# ORFS synthesis of hiz_unit on asap7 (make synth only; later stages are flow/*.tcl)

export DESIGN_NAME = hiz_unit
export PLATFORM    = asap7

# VERILOG_FILES, SDC_FILE and DONT_USE_CELLS come from the top-level Makefile.

# Flops and clock buffers come from the first Vt. RVT is loaded because the clock gate wrapper
# instantiates the RVT ICG. DONT_USE_CELLS keeps mapping on LVT, and only the repair stage may
# add SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Mapping
# Keep every module so that register names survive for equivalence and scan stitching.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# Adders are left to ABC rather than the stock FAx1 and HAxp5 cells, which are slow at SS. The
# worst placed paths are compares and selects, none through an adder.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
