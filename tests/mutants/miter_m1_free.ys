read_slang rtl/sge_pkg.sv rtl/sge_fp_pkg.sv rtl/sge_fp32_add_align.sv rtl/sge_fp32_add_norm.sv tests/mutants/align_m0.sv tests/mutants/norm_m1.sv tests/mutants/miter.sv --top miter_m1_free
hierarchy -top miter_m1_free
proc; flatten; opt -fast
sat -prove good bad -show-inputs -verify
