import ctypes

import numpy as np

ALL = np.uint64(0xFFFFFFFFFFFFFFFF)

INT = np.ctypeslib.ndpointer(dtype=np.int32, flags="C_CONTIGUOUS")
WORD = np.ctypeslib.ndpointer(dtype=np.uint64, flags="C_CONTIGUOUS")
BYTE = np.ctypeslib.ndpointer(dtype=np.uint8, flags="C_CONTIGUOUS")


def load(path):
    library = ctypes.CDLL(path)
    library.fs_create.restype = ctypes.c_void_p
    library.fs_create.argtypes = [ctypes.c_int, INT, INT, INT, ctypes.c_int]
    library.fs_destroy.argtypes = [ctypes.c_void_p]
    library.fs_set_observed.argtypes = [ctypes.c_void_p, ctypes.c_int, INT]
    library.fs_good.argtypes = [ctypes.c_void_p, ctypes.c_int, INT, WORD, WORD, ctypes.c_void_p, ctypes.c_void_p]
    library.fs_detect.argtypes = [ctypes.c_void_p, ctypes.c_int, INT, WORD, WORD, ctypes.c_uint64, ctypes.c_int,
                                  INT, INT, WORD]
    library.fs_detect_launch.argtypes = [ctypes.c_void_p, ctypes.c_int, INT, WORD, WORD, ctypes.c_uint64, ctypes.c_int,
                                         INT, INT, INT, INT, WORD]
    library.fs_shift.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.c_int, INT, INT, ctypes.c_int, INT, INT, BYTE,
                                 ctypes.c_int, INT, INT, ctypes.c_int, ctypes.c_int, INT, INT, INT, INT, INT, INT, INT,
                                 ctypes.c_void_p, ctypes.c_void_p, BYTE, BYTE, WORD, ctypes.c_void_p, ctypes.c_void_p,
                                 ctypes.c_void_p, ctypes.c_void_p]
    return library


class Simulator:
    def __init__(self, library_path, model, threads):
        self.library = load(library_path)
        self.model = model
        count = len(model.kind)
        self.kind = np.array(model.kind, dtype=np.int32)
        starts = np.zeros(count + 1, dtype=np.int32)
        starts[1:] = np.cumsum([len(sources) for sources in model.fanin])
        self.fanin_start = starts
        self.fanin = np.array([source for sources in model.fanin for source in sources], dtype=np.int32)
        self.handle = self.library.fs_create(count, self.kind, self.fanin_start, self.fanin, threads)
        self.input_nodes = np.array([node for node, kind in enumerate(model.kind) if kind == 0], dtype=np.int32)
        self.input_index = {int(node): index for index, node in enumerate(self.input_nodes)}

    def close(self):
        if self.handle:
            self.library.fs_destroy(self.handle)
            self.handle = None

    def observe(self, nodes):
        nodes = np.array(sorted(set(nodes)), dtype=np.int32)
        self.library.fs_set_observed(self.handle, len(nodes), nodes)

    def good(self, one, zero):
        count = len(self.model.kind)
        node_one = np.zeros(count, dtype=np.uint64)
        node_zero = np.zeros(count, dtype=np.uint64)
        self.library.fs_good(self.handle, len(self.input_nodes), self.input_nodes, one, zero,
                             node_one.ctypes.data, node_zero.ctypes.data)
        return node_one, node_zero

    def detect(self, one, zero, slots, sites, stuck):
        sites = np.ascontiguousarray(sites, dtype=np.int32)
        stuck = np.ascontiguousarray(stuck, dtype=np.int32)
        detected = np.zeros(len(sites), dtype=np.uint64)
        self.library.fs_detect(self.handle, len(self.input_nodes), self.input_nodes, one, zero, np.uint64(slots),
                               len(sites), sites, stuck, detected)
        return detected

    def detect_launch(self, one, zero, slots, sites, stuck, launch, launch_value):
        """Transition faults on a two-frame model: stuck at the capture copy where the launch copy holds the launch
        value."""
        sites = np.ascontiguousarray(sites, dtype=np.int32)
        stuck = np.ascontiguousarray(stuck, dtype=np.int32)
        launch = np.ascontiguousarray(launch, dtype=np.int32)
        launch_value = np.ascontiguousarray(launch_value, dtype=np.int32)
        detected = np.zeros(len(sites), dtype=np.uint64)
        self.library.fs_detect_launch(self.handle, len(self.input_nodes), self.input_nodes, one, zero,
                                      np.uint64(slots), len(sites), sites, stuck, launch, launch_value,
                                      detected)
        return detected

    def shift(self, flush, initial, groups, path=None, record=False):
        """Runs groups of (faults [(site, stuck)], active nodes, own flops) through the flush."""
        cycles = flush.cycles
        chains = len(flush.scan_in_nodes)
        flops = len(flush.state_nodes)
        sites, stuck, group_start, active, active_start, own, own_start = [], [], [0], [], [0], [], [0]
        for faults, nodes, flop_indices in groups:
            sites += [site for site, _ in faults]
            stuck += [value for _, value in faults]
            group_start.append(len(sites))
            active.extend(nodes)
            active_start.append(len(active))
            own.extend(flop_indices)
            own_start.append(len(own))

        def ints(values):
            return np.ascontiguousarray(np.array(values, dtype=np.int32))

        detected = np.zeros(max(1, len(sites)), dtype=np.uint64)
        out_one = np.zeros(cycles * chains, dtype=np.uint8)
        out_zero = np.zeros(cycles * chains, dtype=np.uint8)
        record_one = np.zeros(cycles * flops if record else 1, dtype=np.uint8)
        record_zero = np.zeros(cycles * flops if record else 1, dtype=np.uint8)
        constant_nodes = ints([node for node, _ in flush.constants])
        constant_values = ints([value for _, value in flush.constants])
        path_one = path[0] if path is not None else None
        path_zero = path[1] if path is not None else None
        self.library.fs_shift(
            self.handle, cycles, len(constant_nodes), constant_nodes, constant_values, chains,
            ints(flush.scan_in_nodes), ints(flush.scan_out_nodes), np.ascontiguousarray(flush.data, dtype=np.uint8),
            flops, ints(flush.state_nodes), ints(flush.capture_nodes), initial, len(groups), ints(group_start),
            ints(sites), ints(stuck), ints(active_start), ints(active), ints(own_start), ints(own),
            path_one.ctypes.data if path is not None else None, path_zero.ctypes.data if path is not None else None,
            flush.compare_one, flush.compare_zero, detected,
            out_one.ctypes.data if record else None, out_zero.ctypes.data if record else None,
            record_one.ctypes.data if record else None, record_zero.ctypes.data if record else None)
        return (detected[:len(sites)].astype(bool), out_one.reshape(cycles, chains), out_zero.reshape(cycles, chains),
                record_one, record_zero)
