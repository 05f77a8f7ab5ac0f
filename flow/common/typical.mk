# TYPICAL CORNER
# Read after the flow's own makefile, so that the platform's typical library
# list exists. Only the views and the power figures use this corner.
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_LIB_TC)
