# Mutant proofs

# Each entry names the top to compare, the files read, the file that takes the mutation, its text
# edits (old and new, each old text found exactly once), the signals left unmatched because the
# mutation changes them, the induction depth, and whether the proof must hold or fail.

set proof_search_files {rtl/jpe_pkg.sv rtl/engine/key_cmp.sv rtl/engine/key_pattern.sv rtl/engine/path_seq.sv}

dict set proofs path_seq_close {
  top path_seq_proof
  files {}
  target rtl/engine/path_seq.sv
  edits {
    "(emit_walk && launch_done && walks_after"
    "(1'b1 && launch_done && walks_after"
  }
  unmatched {item_close u_path_seq.item_close u_path_seq.emit_close}
  depth 3
  expect pass
}
dict set proofs path_seq_close files [concat $proof_search_files checks/mutant_proofs/path_seq_proof.sv]

# Without launch_done the close flag also rises with a valid item while paths are still to be
# launched, so this proof must fail.
dict set proofs path_seq_close_control [dict get $proofs path_seq_close]
dict set proofs path_seq_close_control edits {
  "(emit_walk && launch_done && walks_after"
  "(1'b1 && walks_after"
}
dict set proofs path_seq_close_control expect fail
