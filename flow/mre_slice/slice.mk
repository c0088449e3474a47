# Rules of the slice beyond the common ones. Included by the Makefile ahead
# of the common rules.

slice_scripts = $(addprefix flow/mre_slice/,$(1))

# Placement also stitches the scan chains and settles the port buffers.
# The later stages' scripts stay out of the floorplan's stamp.
mre_slice_PLACE_FILES := $(call slice_scripts,place_post.tcl scan_chains.tcl ports.tcl)
mre_slice_LATER_FILES := $(call slice_scripts,place_post.tcl scan_chains.tcl ports.tcl grt_pre.tcl \
  image.tcl slice.mk)
mre_slice_GRT_FILES := $(call slice_scripts,grt_pre.tcl)

.PHONY: mre_slice-image
mre_slice-image: doc/images/mre_slice_routed.png

# picture of the routed slice
doc/images/mre_slice_routed.png: $(BUILD)/mre_slice/final/mre_slice.def flow/mre_slice/image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(mre_slice_MACRO_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/mre_slice/image.tcl
	convert $@ -resize '600x>' -colors 64 $@
