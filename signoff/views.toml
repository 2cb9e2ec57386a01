# Hand-off views against a fresh build
# make signoff builds the views from the final layout before the sign-off step, so each committed view must
# equal the one just built there from the layout. The GDS, the SPEF and the netlists are not committed, and the
# views of releases 1.0 and 1.1 are rebuilt from their own commits.

[[rebuilt]]
committed = "views/fde.lef"
built = "build/views/fde.lef"

[[rebuilt]]
committed = "views/fde_slow_1p08V_125C.lib"
built = "build/views/fde_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/fde_slow_1p08V_125C_early.lib"
built = "build/views/fde_slow_1p08V_125C_early.lib"

[[rebuilt]]
committed = "views/fde_typ_1p20V_25C.lib"
built = "build/views/fde_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/fde_typ_1p20V_25C_early.lib"
built = "build/views/fde_typ_1p20V_25C_early.lib"

[[rebuilt]]
committed = "views/fde_fast_1p32V_m40C.lib"
built = "build/views/fde_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/fde_fast_1p32V_m40C_early.lib"
built = "build/views/fde_fast_1p32V_m40C_early.lib"

[[rebuilt]]
committed = "views/fde_shift_slow_1p08V_125C.lib"
built = "build/views/fde_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/fde_shift_typ_1p20V_25C.lib"
built = "build/views/fde_shift_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/fde_shift_fast_1p32V_m40C.lib"
built = "build/views/fde_shift_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/fde_func.sdc"
built = "build/views/fde_func.sdc"

[[rebuilt]]
committed = "views/fde_shift.sdc"
built = "build/views/fde_shift.sdc"
