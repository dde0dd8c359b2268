import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import wpc_model as wpc  # noqa: E402


def reg(word):
    return wpc.reg_addr(0, word)


def bank(lane, number, word):
    return wpc.reg_addr(wpc.bank_page(lane, number), word)


def word_at(result, lane, number, pattern):
    return result["banks"][wpc.bank_page(lane, number) * 256 - 256 + pattern]


def run(setup, beats, tail=16):
    stim = [(1, 1, decisions, samples) for decisions, samples in beats]
    stim += [(0, 0, 0, [0, 0, 0, 0])] * tail
    ops = [(wpc.OP_WRITE, reg(wpc.REG_CLEAR), 0xFF), (wpc.OP_WAIT, 0, 0)] + setup
    ops.append((wpc.OP_WRITE, reg(wpc.REG_CTRL), 1))
    return wpc.simulate({"setup": ops, "stim": stim, "events": []}, taps=4)


class HandWorked(unittest.TestCase):
    def test_estimate_and_update(self):
        setup = [
            (wpc.OP_WRITE, reg(wpc.REG_LINEAR0), 10),
            (wpc.OP_WRITE, reg(wpc.REG_SHIFT0), 64),
            (wpc.OP_WRITE, reg(wpc.REG_ERASE), 32),
            (wpc.OP_WRITE, bank(3, 0, 0x00), wpc.coef_word(1024, -512)),
        ]
        beats = [
            (0b0000, [0, 0, 0, 0]),
            (0b0000, [0, 0, 0, 0]),
            (0b1000, [0, 0, 0, 20]),
            (0b1111, [13, 9, 10, 7]),
        ]
        result = run(setup, beats)
        self.assertEqual(word_at(result, 3, 0, 0x00), 0xFF000600)
        self.assertEqual(word_at(result, 3, 1, 0x00), 0x01000008)
        self.assertEqual(word_at(result, 3, 2, 0x00), 0x00000040)
        self.assertEqual(word_at(result, 0, 1, 0x01), 0x01000003)
        self.assertEqual(word_at(result, 1, 1, 0x03), 0x01FFFFFF)
        self.assertEqual(word_at(result, 1, 2, 0x03), 0x00000001)
        self.assertEqual(word_at(result, 2, 1, 0x07), 0x01000000)
        self.assertEqual(word_at(result, 3, 1, 0x0F), 0x01FFFFFD)
        self.assertEqual(result["regs"], [5, wpc.IRQ_CLEAR_DONE | wpc.IRQ_RUN_END])

    def visibility(self, distance):
        setup = [(wpc.OP_WRITE, reg(wpc.REG_SHIFT0), 64)]
        nibbles = [0b0000] * 3 + [0b0001] + [0b1111] * (distance - 3) + [0b0000, 0b0000, 0b0001, 0b0000]
        beats = [(nibble, [0, 0, 0, 0]) for nibble in nibbles]
        beats[3] = (0b0001, [127, 0, 0, 0])
        return run(setup, beats)

    def test_update_visible_after_ten_cycles(self):
        before = self.visibility(7)
        self.assertEqual(word_at(before, 0, 1, 0x00), 0x0200007F)
        self.assertEqual(word_at(before, 0, 0, 0x00), 0x00001FC0)
        at = self.visibility(8)
        self.assertEqual(word_at(at, 0, 1, 0x00), 0x0200006F)
        self.assertEqual(word_at(at, 0, 0, 0x00), 0x00001BC0)

    def test_measured_bound(self):
        beats = [(0b0110, [0, 0, 0, 0])] * 10
        self.assertEqual(run([], beats)["regs"][0], 29)
        self.assertEqual(run([(wpc.OP_WRITE, reg(wpc.REG_ALIGN), 31)], beats)["regs"][0], 9)

    def test_count_freezes(self):
        near = wpc.stat_words(65534, 100, 50)
        setup = [
            (wpc.OP_WRITE, bank(0, 1, 0x00), near[0]),
            (wpc.OP_WRITE, bank(0, 2, 0x00), near[1]),
        ]
        beats = [(0b0000, [3, 3, 3, 3])] * 6
        result = run(setup, beats)
        self.assertEqual(word_at(result, 0, 1, 0x00), 0xFF000067)
        self.assertEqual(word_at(result, 0, 2, 0x00), 0xFF00003B)
        self.assertEqual(result["regs"][1] & wpc.IRQ_COUNT_FROZEN, wpc.IRQ_COUNT_FROZEN)


if __name__ == "__main__":
    unittest.main()
