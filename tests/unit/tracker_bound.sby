[tasks]
bound
late

[options]
bound: mode prove
late: mode bmc
late: depth 40
late: expect fail

[engines]
bound: abc pdr
late: smtbmc z3

[script]
bound: read_slang pob_pkg.sv pob_tracker.sv tracker_bound.sv --top tracker_bound
late: read_slang -D LATE_REFUSAL pob_pkg.sv pob_tracker.sv tracker_bound.sv --top tracker_bound
prep -top tracker_bound

[files]
../../rtl/common/pob_pkg.sv
../../rtl/top/pob_tracker.sv
tracker_bound.sv
