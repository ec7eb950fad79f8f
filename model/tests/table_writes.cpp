// Register-bus writes of a table bank
#include <map>

#include "checks.h"

using check::Report;

namespace {

// Shadow bank as the register map sees it: six taggers with their own layer pair
// and region tables, and the engines' window, inverse dr and cut tables.
struct Shadow {
  int engines;
  std::vector<std::vector<long>> layer_pair, region, window, invdr, cuts;  // -1 never written
  int bad_address = 0;
  uint32_t first_bad = 0;

  explicit Shadow(int engine_count)
      : engines(engine_count),
        layer_pair(6, std::vector<long>(256, -1)),
        region(6, std::vector<long>(1024, -1)),
        window(engine_count, std::vector<long>(128, -1)),
        invdr(engine_count, std::vector<long>(128, -1)),
        cuts(engine_count, std::vector<long>(4, -1)) {}

  void reject(uint32_t address) {
    if (bad_address++ == 0) first_bad = address;
  }

  // 0x100000 + 0x10000*t      layer pair of tagger t, 0x101000 + 0x10000*t region
  // 0x170000, 0x171000        the same tables of all six taggers
  // 0x200000 + 0x10000*e      window, 0x201000 inverse dr, 0x202000 cuts of engine e
  void write(uint32_t address, uint32_t data) {
    if (address & 3) return reject(address);
    const uint32_t block = address & ~0xFFFFu;
    const uint32_t offset = address & 0xFFFF;
    const uint32_t table = offset >> 12;
    const uint32_t index = (offset & 0xFFF) >> 2;
    if (block >= 0x100000 && block <= 0x150000 && table <= 1) {
      tagger(static_cast<int>((block - 0x100000) >> 16), table, index, data, address);
    } else if (block == 0x170000 && table <= 1) {
      for (int t = 0; t < 6; ++t) tagger(t, table, index, data, address);
    } else if (block >= 0x200000 && table <= 2) {
      const int e = static_cast<int>((block - 0x200000) >> 16);
      if (e >= engines) return reject(address);
      const uint32_t size = table == 2 ? 4 : 128;
      if (index >= size) return reject(address);
      auto& target = table == 0 ? window : table == 1 ? invdr : cuts;
      target[e][index] = data;
    } else {
      reject(address);
    }
  }

  void tagger(int t, uint32_t table, uint32_t index, uint32_t data, uint32_t address) {
    if (table == 0 && index < 256) layer_pair[t][index] = data;
    else if (table == 1 && index < 1024) region[t][index] = data;
    else reject(address);
  }
};

template <typename Table>
void compare(Report& report, const std::string& name, const std::vector<long>& written, const Table& want) {
  int missing = 0;
  int wrong = 0;
  std::string first;
  for (size_t i = 0; i < written.size(); ++i) {
    if (written[i] < 0) {
      ++missing;
      if (first.empty()) first = "entry " + std::to_string(i) + " never written";
    } else if (written[i] != static_cast<long>(want[i])) {
      ++wrong;
      if (first.empty())
        first = "entry " + std::to_string(i) + " is " + check::hex(written[i]) + ", expected " + check::hex(want[i]);
    }
  }
  report.expect(missing == 0 && wrong == 0, name,
                std::to_string(missing) + " missing, " + std::to_string(wrong) + " wrong, first: " + first);
}

// every entry a different value, so a write to the wrong index shows
l1tt::TableBank patterned_bank(int engines) {
  l1tt::TableBank bank = check::blank_tables(engines);
  uint32_t x = 0x12345678;
  auto next = [&x] {
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  };
  for (auto& v : bank.layer_pair) v = next() & ((1u << (2 * engines)) - 1);
  for (auto& v : bank.region) v = static_cast<uint8_t>(next() & 7);
  for (int e = 0; e < engines; ++e) {
    for (auto& v : bank.window[e]) v = static_cast<uint16_t>(next());
    for (auto& v : bank.invdr[e]) v = next() & 0x3FFFF;
    for (auto& v : bank.cuts[e]) v = next() & 0xFFF;
  }
  return bank;
}

void bank_writes(Report& report, int engines) {
  const std::string name = std::to_string(engines) + " engines: ";
  const l1tt::TableBank bank = patterned_bank(engines);
  Shadow shadow(engines);
  const auto writes = l1tt::table_writes(bank, engines);
  for (const auto& [address, data] : writes) shadow.write(address, data);
  report.equal(name + "writes to addresses outside the table map", shadow.bad_address, 0);
  if (shadow.bad_address) report.expect(false, name + "first bad address", check::hex(shadow.first_bad));
  for (int t = 0; t < 6; ++t) {
    compare(report, name + "tagger " + std::to_string(t) + " layer pair table", shadow.layer_pair[t], bank.layer_pair);
    compare(report, name + "tagger " + std::to_string(t) + " region table", shadow.region[t], bank.region);
  }
  for (int e = 0; e < engines; ++e) {
    compare(report, name + "engine " + std::to_string(e) + " window table", shadow.window[e], bank.window[e]);
    compare(report, name + "engine " + std::to_string(e) + " inverse dr table", shadow.invdr[e], bank.invdr[e]);
    compare(report, name + "engine " + std::to_string(e) + " cut table", shadow.cuts[e], bank.cuts[e]);
  }

  // a few addresses by hand
  std::map<uint32_t, uint32_t> last;
  for (const auto& [address, data] : writes) last[address] = data;
  auto written = [&](uint32_t address) { return last.count(address) ? static_cast<long>(last[address]) : -1L; };
  report.equal_hex(name + "window e1 i5 at 0x210014", written(0x210014), bank.window[1][5]);
  report.equal_hex(name + "inverse dr e11 i127 at 0x2B11FC", written(0x2B11FC), bank.invdr[11][127]);
  report.equal_hex(name + "cuts e3 i3 at 0x23200C", written(0x23200C), bank.cuts[3][3]);
  if (engines == 13) report.equal_hex(name + "cuts e12 i0 at 0x2C2000", written(0x2C2000), bank.cuts[12][0]);

  // Engine 12 spans 0x2C0000 to 0x2C200C: the first and last entry of each of its tables
  if (engines == 13) {
    report.equal_hex(name + "window e12 i0 at 0x2C0000", written(0x2C0000), bank.window[12][0]);
    report.equal_hex(name + "window e12 i127 at 0x2C01FC", written(0x2C01FC), bank.window[12][127]);
    report.equal_hex(name + "inverse dr e12 i0 at 0x2C1000", written(0x2C1000), bank.invdr[12][0]);
    report.equal_hex(name + "inverse dr e12 i127 at 0x2C11FC", written(0x2C11FC), bank.invdr[12][127]);
    report.equal_hex(name + "cuts e12 i3 at 0x2C200C", written(0x2C200C), bank.cuts[12][3]);
  }

  // every entry once, nothing above the last engine's cut table
  const size_t entries = 256 + 1024 + static_cast<size_t>(engines) * (128 + 128 + 4);
  report.equal(name + "writes", static_cast<int64_t>(writes.size()), static_cast<int64_t>(entries));
  report.equal(name + "distinct addresses", static_cast<int64_t>(last.size()), static_cast<int64_t>(entries));
  report.equal_hex(name + "highest address", last.rbegin()->first, 0x20200Cu + 0x10000u * (engines - 1));
}

}  // namespace

int main() {
  Report report;
  report.group("12 engines", [&] { bank_writes(report, 12); });
  report.group("13 engines", [&] { bank_writes(report, 13); });
  return report.finish();
}
