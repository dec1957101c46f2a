[tasks]
proof
seeded

[options]
mode prove
multiclock on
proof: depth 1
seeded: depth 20

[engines]
smtbmc yices

[script]
proof: read_slang --top reverse_poison_proof frm_pkg.sv frm_clock_gate.sv frm_repack.sv frm_repack_poison.sv ICGx1_ASAP7_75t_R.v reverse_poison.sv
seeded: read_slang -D SEEDED --top reverse_poison_proof frm_pkg.sv frm_clock_gate.sv frm_repack.sv frm_repack_poison_seeded.sv ICGx1_ASAP7_75t_R.v reverse_poison.sv
prep -top reverse_poison_proof
flatten
chformal -assert -remove a:src=*frm_*

[files]
rtl/frm_pkg.sv
rtl/frm_clock_gate.sv
rtl/frm_repack.sv
build/proofs/frm_repack_poison.sv
build/proofs/frm_repack_poison_seeded.sv
tb/models/ICGx1_ASAP7_75t_R.v
tb/proofs/reverse_poison.sv
