// a value is a pair of words: a set bit in 'one' means the slot is 1, in 'zero' that it is 0, neither is X.

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstring>
#include <functional>
#include <thread>
#include <vector>

namespace {

enum Kind { INPUT, CONST0, CONST1, XSOURCE, BUF, NOT, AND, OR, XOR, MUX };

typedef uint64_t Word;
const Word ALL = ~Word(0);

struct Value {
    Word one;
    Word zero;
};

struct Model {
    int nodes;
    std::vector<int> kind;
    std::vector<int> fanin_start;
    std::vector<int> fanin;
    std::vector<int> fanout_start;
    std::vector<int> fanout;
    std::vector<int> level;
    int levels;
    int threads;
    std::vector<char> observed;
    std::vector<Value> good;
};

inline Value evaluate(int kind, const int* sources, int count, const Value* values) {
    Value result;
    switch (kind) {
    case CONST0:
        result.one = 0;
        result.zero = ALL;
        break;
    case CONST1:
        result.one = ALL;
        result.zero = 0;
        break;
    case BUF:
        result = values[sources[0]];
        break;
    case NOT:
        result.one = values[sources[0]].zero;
        result.zero = values[sources[0]].one;
        break;
    case AND:
        result.one = ALL;
        result.zero = 0;
        for (int index = 0; index < count; ++index) {
            result.one &= values[sources[index]].one;
            result.zero |= values[sources[index]].zero;
        }
        break;
    case OR:
        result.one = 0;
        result.zero = ALL;
        for (int index = 0; index < count; ++index) {
            result.one |= values[sources[index]].one;
            result.zero &= values[sources[index]].zero;
        }
        break;
    case XOR: {
        const Value& a = values[sources[0]];
        const Value& b = values[sources[1]];
        result.one = (a.one & b.zero) | (a.zero & b.one);
        result.zero = (a.one & b.one) | (a.zero & b.zero);
        break;
    }
    case MUX: {
        // select ? high : low, known under an unknown select only where both agree
        const Value& select = values[sources[0]];
        const Value& low = values[sources[1]];
        const Value& high = values[sources[2]];
        result.one = (select.one & high.one) | (select.zero & low.one) | (low.one & high.one);
        result.zero = (select.one & high.zero) | (select.zero & low.zero) | (low.zero & high.zero);
        break;
    }
    default:
        result.one = 0;
        result.zero = 0;
    }
    return result;
}

// a value read through a per-fault overlay: faulty where stamped, good elsewhere
struct Overlay {
    std::vector<Value> value;
    std::vector<int> stamp;
    std::vector<int> queued;
    std::vector<std::vector<int>> bucket;
    int current = 0;
};

Value overlay_evaluate(const Model& model, Overlay& overlay, int node) {
    int start = model.fanin_start[node];
    int count = model.fanin_start[node + 1] - start;
    Value inputs[16];
    int local[16];
    std::vector<Value> spill;
    std::vector<int> spill_index;
    const Value* source_values;
    const int* sources;
    if (count <= 16) {
        for (int index = 0; index < count; ++index) {
            int source = model.fanin[start + index];
            inputs[index] = overlay.stamp[source] == overlay.current ? overlay.value[source] : model.good[source];
            local[index] = index;
        }
        source_values = inputs;
        sources = local;
    } else {
        spill.resize(count);
        spill_index.resize(count);
        for (int index = 0; index < count; ++index) {
            int source = model.fanin[start + index];
            spill[index] = overlay.stamp[source] == overlay.current ? overlay.value[source] : model.good[source];
            spill_index[index] = index;
        }
        source_values = spill.data();
        sources = spill_index.data();
    }
    return evaluate(model.kind[node], sources, count, source_values);
}

// the site is forced to the stuck value in the active slots and keeps its good value in the others
Word fault_effect(const Model& model, Overlay& overlay, int site, int stuck, Word slots, Word active = ALL) {
    overlay.current += 1;
    const Value& good = model.good[site];
    Value forced;
    forced.one = stuck ? (good.one | active) : (good.one & ~active);
    forced.zero = stuck ? (good.zero & ~active) : (good.zero | active);
    if (((good.one ^ forced.one) | (good.zero ^ forced.zero)) == 0) return 0;
    overlay.value[site] = forced;
    overlay.stamp[site] = overlay.current;
    Word detected = 0;
    if (model.observed[site]) detected |= ((good.one & forced.zero) | (good.zero & forced.one));
    int lowest = model.levels;
    for (int index = model.fanout_start[site]; index < model.fanout_start[site + 1]; ++index) {
        int target = model.fanout[index];
        if (overlay.queued[target] != overlay.current) {
            overlay.queued[target] = overlay.current;
            overlay.bucket[model.level[target]].push_back(target);
            lowest = std::min(lowest, model.level[target]);
        }
    }
    for (int level = lowest; level < model.levels; ++level) {
        std::vector<int>& nodes = overlay.bucket[level];
        for (size_t position = 0; position < nodes.size(); ++position) {
            int node = nodes[position];
            Value value = overlay_evaluate(model, overlay, node);
            const Value& reference = model.good[node];
            if (((value.one ^ reference.one) | (value.zero ^ reference.zero)) == 0) continue;
            overlay.value[node] = value;
            overlay.stamp[node] = overlay.current;
            if (model.observed[node]) detected |= ((reference.one & value.zero) | (reference.zero & value.one));
            for (int index = model.fanout_start[node]; index < model.fanout_start[node + 1]; ++index) {
                int target = model.fanout[index];
                if (overlay.queued[target] != overlay.current) {
                    overlay.queued[target] = overlay.current;
                    overlay.bucket[model.level[target]].push_back(target);
                }
            }
        }
        nodes.clear();
    }
    return detected & slots;
}

void run_threads(int threads, int items, const std::function<void(int, int, int)>& work) {
    // items are taken one at a time from a shared counter; each item's result depends only on the item
    if (threads <= 1 || items < 2) {
        work(0, 0, items);
        return;
    }
    std::atomic<int> next(0);
    std::vector<std::thread> pool;
    for (int thread = 0; thread < std::min(threads, items); ++thread) {
        pool.emplace_back([&, thread]() {
            while (true) {
                int item = next.fetch_add(1);
                if (item >= items) break;
                work(thread, item, item + 1);
            }
        });
    }
    for (std::thread& worker : pool) worker.join();
}

void good_pass(Model& model, const int* input_nodes, int inputs, const Word* input_one, const Word* input_zero) {
    std::vector<Value>& values = model.good;
    for (int node = 0; node < model.nodes; ++node) {
        if (model.kind[node] == INPUT || model.kind[node] == XSOURCE) {
            values[node].one = 0;
            values[node].zero = 0;
        }
    }
    for (int index = 0; index < inputs; ++index) {
        values[input_nodes[index]].one = input_one[index];
        values[input_nodes[index]].zero = input_zero[index];
    }
    for (int node = 0; node < model.nodes; ++node) {
        int kind = model.kind[node];
        if (kind == INPUT || kind == XSOURCE) continue;
        int start = model.fanin_start[node];
        values[node] = evaluate(kind, model.fanin.data() + start, model.fanin_start[node + 1] - start, values.data());
    }
}

}  // namespace

extern "C" {

void* fs_create(int nodes, const int* kind, const int* fanin_start, const int* fanin, int threads) {
    Model* model = new Model;
    model->nodes = nodes;
    model->threads = threads;
    model->kind.assign(kind, kind + nodes);
    model->fanin_start.assign(fanin_start, fanin_start + nodes + 1);
    model->fanin.assign(fanin, fanin + fanin_start[nodes]);
    std::vector<int> count(nodes + 1, 0);
    for (int node = 0; node < nodes; ++node)
        for (int index = fanin_start[node]; index < fanin_start[node + 1]; ++index) count[fanin[index] + 1]++;
    model->fanout_start.assign(nodes + 1, 0);
    for (int node = 0; node < nodes; ++node) model->fanout_start[node + 1] = model->fanout_start[node] + count[node + 1];
    model->fanout.assign(model->fanout_start[nodes], 0);
    std::vector<int> fill(model->fanout_start.begin(), model->fanout_start.end() - 1);
    for (int node = 0; node < nodes; ++node)
        for (int index = fanin_start[node]; index < fanin_start[node + 1]; ++index)
            model->fanout[fill[fanin[index]]++] = node;
    model->level.assign(nodes, 0);
    int deepest = 0;
    for (int node = 0; node < nodes; ++node) {
        for (int index = fanin_start[node]; index < fanin_start[node + 1]; ++index)
            model->level[node] = std::max(model->level[node], model->level[fanin[index]] + 1);
        deepest = std::max(deepest, model->level[node]);
    }
    model->levels = deepest + 1;
    model->observed.assign(nodes, 0);
    model->good.assign(nodes, Value{0, 0});
    return model;
}

void fs_destroy(void* handle) { delete static_cast<Model*>(handle); }

void fs_set_observed(void* handle, int count, const int* nodes) {
    Model* model = static_cast<Model*>(handle);
    std::fill(model->observed.begin(), model->observed.end(), 0);
    for (int index = 0; index < count; ++index) model->observed[nodes[index]] = 1;
}

// good values of every node for one batch of 64 patterns
void fs_good(void* handle, int inputs, const int* input_nodes, const Word* input_one, const Word* input_zero,
             Word* node_one, Word* node_zero) {
    Model* model = static_cast<Model*>(handle);
    good_pass(*model, input_nodes, inputs, input_one, input_zero);
    if (node_one != nullptr) {
        for (int node = 0; node < model->nodes; ++node) {
            node_one[node] = model->good[node].one;
            node_zero[node] = model->good[node].zero;
        }
    }
}

// detection masks of each fault over the 64 patterns of a batch (slots limits them to the patterns in use)
void fs_detect(void* handle, int inputs, const int* input_nodes, const Word* input_one, const Word* input_zero,
               Word slots, int faults, const int* sites, const int* stuck, Word* detected) {
    Model* model = static_cast<Model*>(handle);
    good_pass(*model, input_nodes, inputs, input_one, input_zero);
    const int block = 256;
    int blocks = (faults + block - 1) / block;
    std::vector<Overlay> scratch(std::max(1, model->threads));
    run_threads(model->threads, blocks, [&](int thread, int first, int last) {
        Overlay& overlay = scratch[thread];
        if (overlay.value.empty()) {
            overlay.value.assign(model->nodes, Value{0, 0});
            overlay.stamp.assign(model->nodes, 0);
            overlay.queued.assign(model->nodes, 0);
            overlay.bucket.assign(model->levels, std::vector<int>());
        }
        for (int index = first * block; index < std::min(faults, last * block); ++index)
            detected[index] = sites[index] < 0 ? 0 : fault_effect(*model, overlay, sites[index], stuck[index], slots);
    });
}

// detection masks of transition faults on a two-frame model: a fault acts only in the slots where its launch
// node, the site's copy in the first frame, holds the given launch value
void fs_detect_launch(void* handle, int inputs, const int* input_nodes, const Word* input_one, const Word* input_zero,
                      Word slots, int faults, const int* sites, const int* stuck, const int* launch,
                      const int* launch_value, Word* detected) {
    Model* model = static_cast<Model*>(handle);
    good_pass(*model, input_nodes, inputs, input_one, input_zero);
    const int block = 256;
    int blocks = (faults + block - 1) / block;
    std::vector<Overlay> scratch(std::max(1, model->threads));
    run_threads(model->threads, blocks, [&](int thread, int first, int last) {
        Overlay& overlay = scratch[thread];
        if (overlay.value.empty()) {
            overlay.value.assign(model->nodes, Value{0, 0});
            overlay.stamp.assign(model->nodes, 0);
            overlay.queued.assign(model->nodes, 0);
            overlay.bucket.assign(model->levels, std::vector<int>());
        }
        for (int index = first * block; index < std::min(faults, last * block); ++index) {
            if (sites[index] < 0 || launch[index] < 0) {
                detected[index] = 0;
                continue;
            }
            const Value& before = model->good[launch[index]];
            Word active = (launch_value[index] ? before.one : before.zero) & slots;
            detected[index] = active == 0 ? 0 : fault_effect(*model, overlay, sites[index], stuck[index], slots, active);
        }
    });
}

// the chain flush: cycles of shifting with scan_en high and both clocks pulsing, each slot one faulty machine.
// A group evaluates only its own nodes and shifts only its own flops; the other flops follow the good machine's
// recorded states, and nodes outside the group stay unknown.
void fs_shift(void* handle, int cycles, int constant_count, const int* constant_nodes, const int* constant_values,
              int chains, const int* scan_in_nodes, const int* scan_out_nodes, const unsigned char* scan_data,
              int flops, const int* state_nodes, const int* capture_nodes, int initial, int groups,
              const int* group_start, const int* sites, const int* stuck, const int* active_start, const int* active,
              const int* flop_start, const int* group_flops, const unsigned char* path_one,
              const unsigned char* path_zero, const unsigned char* compare_one, const unsigned char* compare_zero,
              Word* detected, unsigned char* out_one, unsigned char* out_zero, unsigned char* record_one,
              unsigned char* record_zero) {
    Model* model = static_cast<Model*>(handle);
    struct Scratch {
        std::vector<Value> values;
        std::vector<int> inject;
        std::vector<Value> state;
        std::vector<Value> next;
    };
    std::vector<Scratch> scratch(std::max(1, model->threads));
    run_threads(model->threads, groups, [&](int thread, int first, int last) {
        Scratch& own_scratch = scratch[thread];
        if (own_scratch.values.empty()) {
            own_scratch.values.assign(model->nodes, Value{0, 0});
            own_scratch.inject.assign(model->nodes, -1);
            own_scratch.state.assign(flops, Value{0, 0});
            own_scratch.next.assign(flops, Value{0, 0});
        }
        std::vector<Value>& values = own_scratch.values;
        std::vector<int>& inject = own_scratch.inject;
        std::vector<Value>& state = own_scratch.state;
        std::vector<Value>& next = own_scratch.next;
        for (int group = first; group < last; ++group) {
            int begin = group_start[group];
            int end = group_start[group + 1];
            const int* nodes = active + active_start[group];
            int node_count = active_start[group + 1] - active_start[group];
            const int* own = group_flops + flop_start[group];
            int own_count = flop_start[group + 1] - flop_start[group];
            std::vector<Value> masks;
            std::vector<int> touched;
            for (int index = begin; index < end; ++index) {
                int site = sites[index];
                Word slot = Word(1) << (index - begin);
                if (inject[site] < 0) {
                    inject[site] = static_cast<int>(masks.size());
                    masks.push_back(Value{0, 0});
                    touched.push_back(site);
                }
                Value& mask = masks[inject[site]];
                if (stuck[index]) mask.one |= slot;
                else mask.zero |= slot;
            }
            for (int flop = 0; flop < flops; ++flop) {
                state[flop].one = initial == 2 ? ALL : 0;
                state[flop].zero = initial == 1 ? ALL : 0;
            }
            Word wanted = end - begin == 64 ? ALL : ((Word(1) << (end - begin)) - 1);
            Word found = 0;
            for (int cycle = 0; cycle < cycles; ++cycle) {
                for (int index = 0; index < constant_count; ++index) {
                    values[constant_nodes[index]].one = constant_values[index] ? ALL : 0;
                    values[constant_nodes[index]].zero = constant_values[index] ? 0 : ALL;
                }
                for (int chain = 0; chain < chains; ++chain) {
                    int bit = scan_data[cycle * chains + chain];
                    values[scan_in_nodes[chain]].one = bit ? ALL : 0;
                    values[scan_in_nodes[chain]].zero = bit ? 0 : ALL;
                }
                if (path_one != nullptr) {
                    for (int flop = 0; flop < flops; ++flop) {
                        size_t at = static_cast<size_t>(cycle) * flops + flop;
                        values[state_nodes[flop]].one = path_one[at] ? ALL : 0;
                        values[state_nodes[flop]].zero = path_zero[at] ? ALL : 0;
                    }
                }
                for (int index = 0; index < own_count; ++index) values[state_nodes[own[index]]] = state[own[index]];
                if (record_one != nullptr && group == 0) {
                    for (int flop = 0; flop < flops; ++flop) {
                        size_t at = static_cast<size_t>(cycle) * flops + flop;
                        record_one[at] = (state[flop].one & 1) != 0;
                        record_zero[at] = (state[flop].zero & 1) != 0;
                    }
                }
                for (int position = 0; position < node_count; ++position) {
                    int node = nodes[position];
                    int kind = model->kind[node];
                    if (kind != INPUT && kind != XSOURCE) {
                        int start = model->fanin_start[node];
                        values[node] = evaluate(kind, model->fanin.data() + start,
                                                model->fanin_start[node + 1] - start, values.data());
                    } else if (kind == XSOURCE) {
                        values[node] = Value{0, 0};
                    }
                    if (inject[node] >= 0) {
                        const Value& mask = masks[inject[node]];
                        Word slots = mask.one | mask.zero;
                        values[node].one = (values[node].one & ~slots) | mask.one;
                        values[node].zero = (values[node].zero & ~slots) | mask.zero;
                    }
                }
                for (int chain = 0; chain < chains; ++chain) {
                    const Value& seen = values[scan_out_nodes[chain]];
                    int at = cycle * chains + chain;
                    if (out_one != nullptr && group == 0) {
                        out_one[at] = (seen.one & 1) != 0;
                        out_zero[at] = (seen.zero & 1) != 0;
                    }
                    if (compare_one[at]) found |= seen.zero;
                    if (compare_zero[at]) found |= seen.one;
                }
                for (int index = 0; index < own_count; ++index) next[own[index]] = values[capture_nodes[own[index]]];
                for (int index = 0; index < own_count; ++index) state[own[index]] = next[own[index]];
                if (out_one == nullptr && (found & wanted) == wanted) break;
            }
            for (int index = begin; index < end; ++index) detected[index] = (found >> (index - begin)) & 1;
            for (int site : touched) inject[site] = -1;
            for (int position = 0; position < node_count; ++position) values[nodes[position]] = Value{0, 0};
        }
    });
}

}
