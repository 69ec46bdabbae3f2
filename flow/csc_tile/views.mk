# VIEWS
# Each corner's Liberty view is written in a session of its own, under the kit's corner names.
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES)
export TT_LIB_FILES = $(TC_NLDM_LIB_FILES)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES)
