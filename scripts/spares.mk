# SPARE CELLS
# Spare lists and summaries of revision A (the 900 MHz grade with its spare
# clusters) and revisions B and C, pictures with the spares marked, and the
# masks that revisions B and C change. Each build is named by its folders, and
# each file by its own variable, so that another build can be named on the
# command line. The folders come from flow/grade.mk, flow/revb.mk and
# flow/revc.mk and expand when a recipe runs. Nothing is built here: a
# missing input fails.
SPARES_GRADE_SHARD = $(SHARD_GRADE)
SPARES_GRADE_TOP = $(TOP_GRADE)
SPARES_REVB_SHARD = $(SHARD_REVB)
SPARES_REVB_TOP = $(TOP_REVB)
SPARES_REVB_SHARD_WORK = $(SHARD_REVB_WORK)
SPARES_REVB_TOP_WORK = $(TOP_REVB_WORK)
SPARES_REVC_SHARD = $(SHARD_REVC)
SPARES_REVC_TOP = $(TOP_REVC)
SPARES_REVC_SHARD_WORK = $(SHARD_REVC_WORK)
SPARES_REVC_TOP_WORK = $(TOP_REVC_WORK)

SPARES_GRADE_SHARD_DEF = $(SPARES_GRADE_SHARD)/udr_shard.def
SPARES_GRADE_TOP_DEF = $(SPARES_GRADE_TOP)/udr_shim.def
SPARES_GRADE_SHARD_LEF = $(SPARES_GRADE_SHARD)/udr_shard.lef
SPARES_GRADE_SHARD_GDS = $(SPARES_GRADE_SHARD)/udr_shard.gds
SPARES_GRADE_TOP_GDS = $(SPARES_GRADE_TOP)/udr_shim.gds
SPARES_REVB_SHARD_DEF = $(SPARES_REVB_SHARD)/udr_shard.def
SPARES_REVB_TOP_DEF = $(SPARES_REVB_TOP)/udr_shim.def
SPARES_REVB_SHARD_LEF = $(SPARES_REVB_SHARD)/udr_shard.lef
SPARES_REVB_SHARD_GDS = $(SPARES_REVB_SHARD)/udr_shard.gds
SPARES_REVB_TOP_GDS = $(SPARES_REVB_TOP)/udr_shim.gds
SPARES_REVB_SHARD_RECORD = $(SPARES_REVB_SHARD_WORK)/spares_used.txt
SPARES_REVB_TOP_RECORD = $(SPARES_REVB_TOP_WORK)/spares_used.txt
SPARES_REVB_SHARD_CHECK = --used-record $(SPARES_REVB_SHARD_RECORD)
SPARES_REVB_TOP_CHECK = --used-record $(SPARES_REVB_TOP_RECORD)
SPARES_REVC_SHARD_DEF = $(SPARES_REVC_SHARD)/udr_shard.def
SPARES_REVC_TOP_DEF = $(SPARES_REVC_TOP)/udr_shim.def
SPARES_REVC_SHARD_LEF = $(SPARES_REVC_SHARD)/udr_shard.lef
SPARES_REVC_SHARD_GDS = $(SPARES_REVC_SHARD)/udr_shard.gds
SPARES_REVC_TOP_GDS = $(SPARES_REVC_TOP)/udr_shim.gds
SPARES_REVC_SHARD_RECORD = $(SPARES_REVC_SHARD_WORK)/spares_used.txt
SPARES_REVC_TOP_RECORD = $(SPARES_REVC_TOP_WORK)/spares_used.txt
SPARES_REVC_SHARD_CHECK = $(SPARES_REVB_SHARD_CHECK) --used-record $(SPARES_REVC_SHARD_RECORD)
SPARES_REVC_TOP_CHECK = $(SPARES_REVB_TOP_CHECK) --used-record $(SPARES_REVC_TOP_RECORD)

# KIT
# The updated kit's cells, with leakage from its typical libraries.
SPARES_KIT = $(BUILD)/kit/asap7
SPARES_LEFS = $(foreach vt,R L SL,$(SPARES_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(SPARES_KIT)/lef/fakeram_256x128.lef
SPARES_PICTURE_LEFS = $(SPARES_KIT)/lef/asap7_tech_1x_201209.lef $(SPARES_LEFS)
SPARES_LIBERTY = $(foreach vt,RVT LVT SLVT,\
    $(SPARES_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    $(SPARES_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
    $(SPARES_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
    $(SPARES_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
    $(SPARES_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SPARES_LYT = $(SPARES_KIT)/KLayout/asap7.lyt

# $(call spare_report,LEVEL,DEF,OUT FOLDER,EXTRA LEFS,OPTIONS)
define spare_report
python3 scripts/spare_cells.py --level $(1) --def $(2) $(addprefix --lef ,$(SPARES_LEFS) $(4)) \
    $(addprefix --liberty ,$(SPARES_LIBERTY)) --list $(3)/$(1).spares.csv --summary $(3)/$(1).spares.txt $(5)
endef

# $(call spare_picture,LEVEL,DEF,OUT FOLDER,EXTRA LEFS)
# The shard stands upright, so its picture is drawn half as wide.
# The spare list of the same folder gives the marks.
define spare_picture
rm -f $(3)/$(1).spares.png
env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SPARES_PICTURE_LEFS) $(4)" PICTURE_DEF=$(2) \
    PICTURE_SPARES=$(3)/$(1).spares.csv PICTURE_PNG=$(3)/$(1).spares.png PICTURE_POWER=0 PICTURE_WIDTH=$(if $(filter udr_shard,$(1)),600,1200) \
    openroad -gui -no_init -exit scripts/layout_picture.tcl >$(3)/$(1).picture.log 2>&1 \
    || { tail -20 $(3)/$(1).picture.log; exit 1; }
test -s $(3)/$(1).spares.png || { tail -20 $(3)/$(1).picture.log; exit 1; }
endef

.PHONY: spares-report-grade spares-report-revb spares-report-revc spares-pictures-grade spares-pictures-revb \
    spares-pictures-revc masks-revb masks-revc

# REPORTS
spares-report-grade:
	rm -rf $(CHECKS)/spares-grade
	mkdir -p $(CHECKS)/spares-grade
	$(call spare_report,udr_shard,$(SPARES_GRADE_SHARD_DEF),$(CHECKS)/spares-grade)
	$(call spare_report,udr_shim,$(SPARES_GRADE_TOP_DEF),$(CHECKS)/spares-grade,$(SPARES_GRADE_SHARD_LEF))

# The patch writes the spares that it took, and the report must find the
# same ones used in the final layout.
spares-report-revb:
	rm -rf $(CHECKS)/spares-revb
	mkdir -p $(CHECKS)/spares-revb
	$(call spare_report,udr_shard,$(SPARES_REVB_SHARD_DEF),$(CHECKS)/spares-revb,,$(SPARES_REVB_SHARD_CHECK))
	$(call spare_report,udr_shim,$(SPARES_REVB_TOP_DEF),$(CHECKS)/spares-revb,$(SPARES_REVB_SHARD_LEF),$(SPARES_REVB_TOP_CHECK))

# Revision C's patch records only the spares that it took, so its layout
# must show those of both patches used.
spares-report-revc:
	rm -rf $(CHECKS)/spares-revc
	mkdir -p $(CHECKS)/spares-revc
	$(call spare_report,udr_shard,$(SPARES_REVC_SHARD_DEF),$(CHECKS)/spares-revc,,$(SPARES_REVC_SHARD_CHECK))
	$(call spare_report,udr_shim,$(SPARES_REVC_TOP_DEF),$(CHECKS)/spares-revc,$(SPARES_REVC_SHARD_LEF),$(SPARES_REVC_TOP_CHECK))

# PICTURES
spares-pictures-grade: spares-report-grade
	$(call spare_picture,udr_shard,$(SPARES_GRADE_SHARD_DEF),$(CHECKS)/spares-grade)
	$(call spare_picture,udr_shim,$(SPARES_GRADE_TOP_DEF),$(CHECKS)/spares-grade,$(SPARES_GRADE_SHARD_LEF))

spares-pictures-revb: spares-report-revb
	$(call spare_picture,udr_shard,$(SPARES_REVB_SHARD_DEF),$(CHECKS)/spares-revb)
	$(call spare_picture,udr_shim,$(SPARES_REVB_TOP_DEF),$(CHECKS)/spares-revb,$(SPARES_REVB_SHARD_LEF))

spares-pictures-revc: spares-report-revc
	$(call spare_picture,udr_shard,$(SPARES_REVC_SHARD_DEF),$(CHECKS)/spares-revc)
	$(call spare_picture,udr_shim,$(SPARES_REVC_TOP_DEF),$(CHECKS)/spares-revc,$(SPARES_REVC_SHARD_LEF))

# MASKS
# Both levels are compared even when the first fails, and the target fails
# if either changed a base layer.
masks-revb:
	rm -rf $(CHECKS)/masks-revb
	mkdir -p $(CHECKS)/masks-revb
	status=0; \
	$(PYTHON_EXE) scripts/mask_diff.py $(SPARES_GRADE_SHARD_GDS) $(SPARES_REVB_SHARD_GDS) --lyt $(SPARES_LYT) \
	    --threads $(THREADS) --out $(CHECKS)/masks-revb/udr_shard.txt || status=1; \
	$(PYTHON_EXE) scripts/mask_diff.py $(SPARES_GRADE_TOP_GDS) $(SPARES_REVB_TOP_GDS) --lyt $(SPARES_LYT) \
	    --threads $(THREADS) --out $(CHECKS)/masks-revb/udr_shim.txt || status=1; \
	exit $$status

# Revision C against revision B, whose masks a chip on revision B has, and
# against revision A, whose base layers both revisions keep.
# $(call mask_compare,BEFORE GDS,AFTER GDS,REPORT)
define mask_compare
$(PYTHON_EXE) scripts/mask_diff.py $(1) $(2) --lyt $(SPARES_LYT) --threads $(THREADS) --out $(3)
endef

masks-revc:
	rm -rf $(CHECKS)/masks-revc
	mkdir -p $(CHECKS)/masks-revc
	status=0; \
	$(call mask_compare,$(SPARES_REVB_SHARD_GDS),$(SPARES_REVC_SHARD_GDS),$(CHECKS)/masks-revc/udr_shard-revb.txt) || status=1; \
	$(call mask_compare,$(SPARES_REVB_TOP_GDS),$(SPARES_REVC_TOP_GDS),$(CHECKS)/masks-revc/udr_shim-revb.txt) || status=1; \
	$(call mask_compare,$(SPARES_GRADE_SHARD_GDS),$(SPARES_REVC_SHARD_GDS),$(CHECKS)/masks-revc/udr_shard-reva.txt) || status=1; \
	$(call mask_compare,$(SPARES_GRADE_TOP_GDS),$(SPARES_REVC_TOP_GDS),$(CHECKS)/masks-revc/udr_shim-reva.txt) || status=1; \
	exit $$status
