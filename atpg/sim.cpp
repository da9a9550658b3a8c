#include "sim.h"

#include <atomic>
#include <thread>

namespace atpg {

// Exact three-valued select: s ? a : b
static inline Word select(const Word &s, const Word &a, const Word &b) {
    return {(s.one & a.one) | (s.zero & b.one) | (a.one & b.one), (s.one & a.zero) | (s.zero & b.zero) | (a.zero & b.zero)};
}

Word evaluate_node(const Design &design, int node, const Word *in) {
    const Node &n = design.nodes[node];
    if (n.op == AsyncLoad) return evaluate_load(in);
    if (n.function == design.function_buffer) return in[0];
    if (n.function == design.function_capture) {
        Word data = select(in[1], in[2], in[0]);
        return select(in[3], Word{data.zero, data.one}, in[4]);
    }
    if (n.function == design.function_gate) {
        Word enable{in[1].one | in[2].one, in[1].zero & in[2].zero};
        return {in[0].one & enable.one, in[0].zero | enable.zero};
    }
    return evaluate(design.functions[n.function], in);
}

Word inject(Word value, uint8_t stuck, uint64_t lanes) {
    Word forced = constant_word(stuck);
    return {(forced.one & lanes) | (value.one & ~lanes), (forced.zero & lanes) | (value.zero & ~lanes)};
}

void Scratch::size(const Design &design) {
    faulty.assign(design.nodes.size(), word_x);
    stamp.assign(design.nodes.size(), 0);
    queued.assign(design.nodes.size(), 0);
    buckets.assign(design.levels + 1, {});
    current = 0;
}

static Word bits_word(const std::vector<const Pattern *> &batch, const std::function<uint8_t(const Pattern &)> &get) {
    Word word{0, 0};
    for (size_t i = 0; i < batch.size(); i++) {
        uint8_t value = get(*batch[i]);
        if (value == 1) word.one |= 1ull << i;
        else if (value == 0) word.zero |= 1ull << i;
    }
    return word;
}

void Simulator::load(const std::vector<const Pattern *> &batch) {
    lanes = batch.size() >= 64 ? ~0ull : ((1ull << batch.size()) - 1);
    for (size_t n = 0; n < design_.nodes.size(); n++) {
        const Node &node = design_.nodes[n];
        switch (node.op) {
        case SourceInput: {
            int index = design_.ports[node.owner].index;
            good[n] = bits_word(batch, [&](const Pattern &p) { return p.inputs[index]; });
            break;
        }
        case SourceReset: {
            int index = design_.ports[node.owner].index;
            good[n] = bits_word(batch, [&](const Pattern &p) { return p.resets[index]; });
            break;
        }
        case SourceScanEnable: good[n] = word_zero; break;
        case SourcePulse: {
            int index = design_.ports[node.owner].index;
            good[n] = bits_word(batch, [&](const Pattern &p) { return uint8_t(p.domain == index); });
            break;
        }
        case SourceState: {
            int flop = node.owner;
            good[n] = bits_word(batch, [&](const Pattern &p) { return p.state[flop]; });
            break;
        }
        case SourceMemory:
        case SourceScanIn: good[n] = word_x; break;
        case SourceZero: good[n] = word_zero; break;
        case SourceOne: good[n] = word_one; break;
        default: break;
        }
    }
}

void Simulator::run() {
    Word in[MAX_INPUTS];
    for (int n : design_.order) {
        const Node &node = design_.nodes[n];
        if (node.op != Gate && node.op != AsyncLoad) continue;
        for (int k = 0; k < node.input_count; k++) in[k] = good[design_.input(n, k)];
        good[n] = evaluate_node(design_, n, in);
    }
}

uint64_t Simulator::propagate(const std::vector<Site> &sites, uint8_t observe, Scratch &scratch,
                              uint64_t *possible) const {
    if (possible) *possible = 0;
    // Nothing to do where no site is ever driven away from its stuck value
    uint64_t active = 0;
    for (const Site &site : sites) {
        Word at = site.input < 0 ? good[site.node] : good[design_.input(site.node, site.input)];
        active |= differs(at, constant_word(site.value));
    }
    if (!(active & lanes)) return 0;

    uint32_t current = ++scratch.current;
    int low = design_.levels, high = -1;
    auto schedule = [&](int n) {
        if (scratch.queued[n] == current) return;
        scratch.queued[n] = current;
        int level = design_.nodes[n].level;
        scratch.buckets[level].push_back(n);
        low = std::min(low, level);
        high = std::max(high, level);
    };
    for (const Site &site : sites) schedule(site.node);

    uint64_t found = 0;
    Word in[MAX_INPUTS];
    for (int level = low; level <= high; level++) {
        auto &bucket = scratch.buckets[level];
        for (size_t b = 0; b < bucket.size(); b++) {
            int n = bucket[b];
            const Node &node = design_.nodes[n];
            Word out;
            if (node.op == Gate || node.op == AsyncLoad) {
                for (int k = 0; k < node.input_count; k++) {
                    int from = design_.input(n, k);
                    in[k] = scratch.stamp[from] == current ? scratch.faulty[from] : good[from];
                }
                for (const Site &site : sites) {
                    if (site.node == n && site.input >= 0) in[site.input] = inject(in[site.input], site.value, ~0ull);
                }
                out = evaluate_node(design_, n, in);
            } else {
                out = good[n];
            }
            for (const Site &site : sites) {
                if (site.node == n && site.input < 0) out = inject(out, site.value, ~0ull);
            }
            if (out == good[n]) continue;
            scratch.faulty[n] = out;
            scratch.stamp[n] = current;
            if (observe & (1u << node.observe)) {
                found |= differs(good[n], out);
                if (possible) *possible |= (good[n].one | good[n].zero) & ~(out.one | out.zero) & lanes;
            }
            for (int e = design_.fanout_first[n]; e < design_.fanout_first[n + 1]; e++) schedule(design_.fanout[e]);
        }
        bucket.clear();
    }
    return found & lanes;
}

void parallel_for(int count, int threads, const std::function<void(int, int)> &work) {
    if (threads <= 1 || count < 2) {
        for (int i = 0; i < count; i++) work(i, 0);
        return;
    }
    std::atomic<int> next{0};
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++) {
        pool.emplace_back([&, t] {
            for (;;) {
                int i = next.fetch_add(1);
                if (i >= count) return;
                work(i, t);
            }
        });
    }
    for (auto &thread : pool) thread.join();
}

}  // namespace atpg
