# EQUIVALENCE AT THE TOP
# The reference keeps each lane as a black box, compared at its pins.
top_equivalence = $(call equivalence,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),--blackbox spb_lane $(9))
