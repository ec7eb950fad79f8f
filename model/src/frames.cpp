// CRCs, input and output frames
#include "l1tt/model.h"

#include <stdexcept>

namespace l1tt {

namespace {

constexpr uint64_t kMask36 = (uint64_t{1} << 36) - 1;
constexpr uint64_t kSync = 0xBC;

uint16_t crc10_bits(uint16_t crc, uint64_t word, int top, int bits) {
  for (int i = top; i > top - bits; i--) {
    int feedback = ((crc >> 9) ^ (word >> i)) & 1;
    crc = static_cast<uint16_t>(((crc << 1) & 0x3FF) ^ (feedback ? 0x233 : 0));
  }
  return crc;
}

uint16_t crc16_bits(uint16_t crc, uint64_t word, int top, int bits) {
  for (int i = top; i > top - bits; i--) {
    int feedback = ((crc >> 15) ^ (word >> i)) & 1;
    crc = static_cast<uint16_t>((crc << 1) ^ (feedback ? 0x1021 : 0));
  }
  return crc;
}

}  // namespace

uint16_t crc10_frame(const InputFrame& frame) {
  uint16_t crc = crc10_bits(0x3FF, frame.slot[0], 35, 26);
  for (int s = 1; s < kSlots; s++) crc = crc10_bits(crc, frame.slot[s], 35, 36);
  return crc;
}

uint16_t crc16_frame(const std::array<uint64_t, kFrameWords>& words) {
  uint16_t crc = crc16_bits(0xFFFF, words[0], 63, 48);
  for (int w = 1; w < kFrameWords; w++) crc = crc16_bits(crc, words[w], 63, 64);
  return crc;
}

InputFrame make_input_frame(FrameType type, uint16_t event,
                            const std::vector<uint64_t>& stubs, uint8_t source_id) {
  InputFrame frame;
  uint64_t count = 0;

  switch (type) {
    case kData:
      if (stubs.size() > static_cast<size_t>(kSlots - 1))
        throw std::invalid_argument("more than 15 stubs in one input frame");
      count = stubs.size();
      for (size_t i = 0; i < stubs.size(); i++) frame.slot[i + 1] = stubs[i] & kMask36;
      break;
    case kCounter:
      count = 15;
      for (int k = 1; k < kSlots; k++) frame.slot[k] = uint64_t{event & 0xFFFu} * 16 + k;
      break;
    case kIdentity:
      count = 15;
      for (int k = 1; k < kSlots; k++) frame.slot[k] = (uint64_t{0xA5C3E} << 16) | source_id;
      break;
    case kIdle:
      break;
  }

  frame.slot[0] = (kSync << 28) | (uint64_t{type & 3u} << 26) |
                  (uint64_t{event & 0xFFFu} << 14) | (count << 10);
  frame.slot[0] |= crc10_frame(frame);
  return frame;
}

// A data frame made here is an empty one. Data frames with seeds come from
// process_event.
std::array<uint64_t, kFrameWords> make_output_frame(FrameType type, uint16_t event,
                                                     int link, uint8_t board_id) {
  std::array<uint64_t, kFrameWords> words{};
  uint64_t count = 0;

  switch (type) {
    case kCounter:
      count = 11;
      for (int k = 1; k < kFrameWords; k++) {
        uint32_t value = static_cast<uint32_t>((event & 0xFFFu) * 16u + k);
        words[k] = (uint64_t{value} << 32) | uint64_t{~value};
      }
      break;
    case kIdentity:
      count = 11;
      for (int k = 1; k < kFrameWords; k++)
        words[k] = (uint64_t{0x1D1D} << 48) | (uint64_t{board_id} << 32) | uint64_t(link & 1);
      break;
    case kData:
    case kIdle:
      break;
  }

  words[0] = (kSync << 56) | (uint64_t{type & 3u} << 54) | (uint64_t{event & 0xFFFu} << 42) |
             (count << 38);
  words[0] |= crc16_frame(words);
  return words;
}

}  // namespace l1tt
