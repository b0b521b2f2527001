# ============================================================================
# engine.py                        Python side of the fault simulator library
# ============================================================================

import ctypes
import os

KIND_NAMES = [("clk", "none"), ("clk", "rst_n"), ("reg_clk", "none"), ("reg_clk", "rst_n"), ("reg_clk", "reg_rst_n")]
MODE_HOLD_FREE = 1
MODE_MEMORY_CONTROL = 2
MODE_MEMORY_OBSERVE = 4
MODE_MEMORY_FREE = MODE_MEMORY_CONTROL | MODE_MEMORY_OBSERVE

INT_P = ctypes.POINTER(ctypes.c_int)


class Engine:
    def __init__(self, library, model_path, threads):
        self.lib = ctypes.CDLL(os.path.abspath(library))
        lib = self.lib
        lib.fs_load.argtypes = [ctypes.c_char_p]
        lib.fs_add_fault.argtypes = [ctypes.c_int, ctypes.c_int, ctypes.c_int, INT_P, INT_P]
        lib.fs_add_pattern.argtypes = [ctypes.c_int, INT_P, ctypes.c_uint64]
        lib.fs_get_pattern.argtypes = [ctypes.c_int, INT_P, ctypes.c_char_p]
        lib.fs_keep_patterns.argtypes = [ctypes.c_int, INT_P]
        lib.fs_simulate.argtypes = [ctypes.c_int, ctypes.c_int, ctypes.c_int, INT_P, ctypes.c_int, INT_P]
        lib.fs_chain_test.argtypes = [ctypes.c_int, ctypes.c_uint64, ctypes.c_int, INT_P, INT_P]
        lib.fs_cover_block.argtypes = [ctypes.c_int, ctypes.c_int, ctypes.c_int, INT_P, INT_P]
        lib.fs_cover_block.restype = ctypes.c_uint64
        lib.fs_relaxed.argtypes = [ctypes.c_int, ctypes.c_int, ctypes.c_uint64, ctypes.c_int, INT_P, INT_P]
        lib.fs_good.argtypes = [ctypes.c_int, ctypes.c_int, ctypes.c_int, INT_P, ctypes.c_char_p]
        lib.fs_constants.argtypes = [ctypes.c_char_p]
        lib.fs_cnf_clauses.argtypes = [INT_P]
        lib.fs_cnf_map.argtypes = [INT_P, INT_P, INT_P]
        gates = lib.fs_load(model_path.encode())
        if gates < 0:
            raise RuntimeError(f"the fault simulator cannot read {model_path} ({gates})")
        lib.fs_threads(threads)
        self.width = lib.fs_pattern_width()

    @staticmethod
    def ints(values):
        return (ctypes.c_int * max(1, len(values)))(*values)

    def add_fault(self, net, value, branches=()):
        gates = self.ints([gate for gate, _ in branches])
        slots = self.ints([slot for _, slot in branches])
        return self.lib.fs_add_fault(net, value, len(branches), gates, slots)

    def add_pattern(self, kind, seed, bits=None):
        array = self.ints(bits) if bits is not None else None
        return self.lib.fs_add_pattern(kind, array, ctypes.c_uint64(seed))

    def pattern_count(self):
        return self.lib.fs_pattern_count()

    def pattern(self, index):
        kind = ctypes.c_int()
        buffer = ctypes.create_string_buffer(self.width)
        self.lib.fs_get_pattern(index, ctypes.byref(kind), buffer)
        return kind.value, buffer.raw.decode()

    def keep_patterns(self, keep):
        self.lib.fs_keep_patterns(len(keep), self.ints(keep))

    def simulate(self, first, count, faults, last=False):
        if not faults:
            return []
        result = (ctypes.c_int * len(faults))()
        self.lib.fs_simulate(first, count, len(faults), self.ints(faults), 1 if last else 0, result)
        return list(result)

    def cover_block(self, first, count, faults):
        """Patterns of a block that cover the faults it detects, and those faults."""
        covered = (ctypes.c_int * max(1, len(faults)))()
        chosen = self.lib.fs_cover_block(first, count, len(faults), self.ints(faults), covered)
        return [first + bit for bit in range(count) if (chosen >> bit) & 1], list(covered)[:len(faults)]

    def chain_test(self, blocks, seed, faults):
        if not faults:
            return []
        result = (ctypes.c_int * len(faults))()
        self.lib.fs_chain_test(blocks, ctypes.c_uint64(seed), len(faults), self.ints(faults), result)
        return list(result)

    def relaxed(self, mode, blocks, seed, faults):
        if not faults:
            return []
        result = (ctypes.c_int * len(faults))()
        self.lib.fs_relaxed(mode, blocks, ctypes.c_uint64(seed), len(faults), self.ints(faults), result)
        return list(result)

    def good(self, first, count, selected):
        buffer = ctypes.create_string_buffer(count * len(selected))
        self.lib.fs_good(first, count, len(selected), self.ints(selected), buffer)
        raw = buffer.raw.decode()
        return [raw[p * len(selected):(p + 1) * len(selected)] for p in range(count)]

    def constants(self, nets):
        buffer = ctypes.create_string_buffer(nets)
        self.lib.fs_constants(buffer)
        return buffer.raw.decode()

    def cnf(self, fault, mode):
        """Clauses of the fault's miter, its pattern variable map and kind variables."""
        observed = self.lib.fs_cnf(fault, mode)
        size = self.lib.fs_cnf_size()
        flat = (ctypes.c_int * size)()
        self.lib.fs_cnf_clauses(flat)
        count = self.lib.fs_cnf_bits()
        bits = (ctypes.c_int * max(1, count))()
        variables = (ctypes.c_int * max(1, count))()
        kind = (ctypes.c_int * 3)()
        self.lib.fs_cnf_map(bits, variables, kind)
        return observed, flat[:], list(zip(bits[:count], variables[:count])), list(kind)
