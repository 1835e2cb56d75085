`verilator_config
// Lint waivers for `make lint`, each with its reason.
//
// NOLATCH: Verilator 5.046 reports "No latches detected in always_latch
// block" on the scan lockup latch, whose output holds while enable is high
// and which synthesis maps to the library's latch (DLLx1). The block is a
// latch by construction; the warning is Verilator's latch detection, not the
// design.
lint_off -rule NOLATCH -file "*rtl/common/lockup_latch.sv"
