#!/usr/bin/env python3
"""Front-end stream cases: packets, resets and samples, with the expected results."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..'))

from model.fixed import pack_iq  # noqa: E402
from model.frontend import Decoder  # noqa: E402


class Case:
    def __init__(self, handle, corrupt):
        self.model = Decoder()
        self.handle = handle
        self.corrupt = corrupt
        self.checks = 0
        self.optional = set()

    def line(self, text):
        self.handle.write(text + '\n')

    def word(self, word_type, data):
        data &= 0xFFFFFFFF
        self.line('W %x %08x' % (word_type, data))
        self.model.word(word_type, data)
        if word_type == 1:
            self.line('L %03x %03x' % (self.model.registers[1], self.model.registers[2]))

    def samples(self, count, frame=False):
        for index in range(count):
            sample = (random.randint(-32768, 32767), random.randint(-32768, 32767))
            self.word(1 if (frame and index == 0) else 0, pack_iq(*sample))

    def offer(self, count):
        """Samples offered while ds_data is held; those that leave before the reset are optional."""
        for _ in range(count):
            sample = pack_iq(random.randint(-32768, 32767), random.randint(-32768, 32767))
            self.line('F %08x' % sample)
            self.optional.add(len(self.model.outputs))
            self.model.word(0, sample)

    def packet(self, header, data):
        if not data:
            self.word(3, header)
            return
        self.word(2, header)
        for index, value in enumerate(data):
            self.word(3 if index == len(data) - 1 else 2, value)

    def check(self, label):
        model = self.model
        self.checks += 1
        registers = ' '.join('%08x' % model.ctrl_reg(a) for a in range(9))
        table = ' '.join('%05x' % (model.hyp_entry[i] or 0) for i in range(12))
        bad = model.bad_packet ^ (1 if self.checks == self.corrupt else 0)
        self.line('C %x %02x %x %x %s %s # %s' % (bad, model.gram_valid,
                                                 model.pilot_copy[0] | (model.pilot_copy[1] << 1),
                                                 model.hyp_count, registers, table, label))

    def pilot(self, antenna, copy, word):
        self.line('P %x %02x %016x' % (antenna, (copy << 7) | word, self.model.pilot[antenna][copy][word]))

    def gram(self, bank, address):
        self.line('G %x %02x %016x' % (bank, address, self.model.gram[bank][address]))

    def est_start(self):
        self.line('E')
        self.model.est_start()

    def sample_reset(self):
        self.line('S')
        self.model.sample_reset()

    def core_reset(self):
        self.line('R')
        self.model.core_reset()

    def outputs(self):
        for index, (frame, i, q) in enumerate(self.model.outputs):
            self.line('%s %x %08x' % ('Y' if index in self.optional else 'O', frame, pack_iq(i, q)))


def random_words(count):
    return [random.getrandbits(32) for _ in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=3)
    parser.add_argument('--corrupt', type=int, default=0, help='flip bad_packet in this checkpoint')
    parser.add_argument('output')
    args = parser.parse_args()
    random.seed(args.seed)

    with open(args.output, 'w') as handle:
        case = Case(handle, args.corrupt)

        # Leave the discard state, then commit the control registers
        case.packet(0x00000000, [])
        case.packet(0x10000000, [0x012345, 0, 20, 0, 20, 12, 3, 7, 0x1000])
        case.line('D')
        case.check('control commit and reads-as rules')

        # Frames with the committed frequency and a short capture
        case.packet(0x10000001, [40, 5])
        case.samples(30)
        case.samples(70, frame=True)
        case.line('D')
        case.samples(60, frame=True)
        case.line('D')

        # Frequency written mid-frame takes effect at the next marker
        case.samples(10, frame=True)
        case.packet(0x10000000, [0x2ABCDE])
        case.samples(20)
        case.samples(50, frame=True)
        case.line('D')
        case.check('frequency change')

        # Bad length, then est_start clears the flag
        case.packet(0x10000000, random_words(17))
        case.line('D')
        case.check('seventeen control words dropped')
        case.est_start()
        case.check('bad_packet cleared at est_start')

        # Control packet past register 15, unknown kind, header-only pilot
        case.packet(0x1000000E, [1, 2, 3])
        case.line('D')
        case.check('last address above 15')
        case.est_start()
        case.packet(0x70000000, [1, 2])
        case.line('D')
        case.check('invalid kind')
        case.est_start()
        case.packet(0x20000000, [])
        case.line('D')
        case.check('header-only pilot packet')
        case.est_start()

        # Packet cut by a sample word
        case.word(2, 0x10000003)
        case.word(2, 0x55)
        case.samples(3)
        case.packet(0x10000003, [0x66])
        case.line('D')
        case.check('control packet cut by a sample')
        case.est_start()

        # Pilot A, then two pilot packets for B before one estimate
        pilot_a = random_words(256)
        case.packet(0x20000000, pilot_a)
        case.line('D')
        case.check('pilot A swap requested')
        case.est_start()
        case.check('pilot A swapped')
        case.pilot(0, 1, 0)
        case.pilot(0, 1, 127)
        case.packet(0x20010000, random_words(256))
        case.line('D')
        case.check('first pilot B packet')
        case.packet(0x20010000, random_words(256))
        case.line('D')
        case.check('second pilot B packet')
        case.pilot(1, 1, 5)
        case.pilot(1, 1, 100)
        case.est_start()
        case.check('pilot B swapped once')

        # Pilot packet cut short cancels the pending swap
        case.packet(0x20000000, random_words(255))
        case.line('D')
        case.check('short pilot A packet')
        case.est_start()
        case.check('no swap after the short packet')

        # Gram grid point 5, then a cut packet for it
        case.packet(0x30000005, random_words(256))
        case.line('D')
        case.check('Gram grid 5 valid')
        case.gram(0, 5 * 32)
        case.gram(3, 5 * 32 + 31)
        case.gram(2, 5 * 32 + 17)
        case.packet(0x30000002, random_words(256))
        case.word(2, 0x30000005)
        for value in random_words(40):
            case.word(2, value)
        case.samples(2)
        case.line('D')
        case.check('Gram grid 5 cleared by a cut packet')
        case.est_start()

        # Hypothesis tables
        case.packet(0x40000003, [0x1ABCD, 0x70001, 0x2FFFF])
        case.packet(0x4000000D, random_words(13))
        case.line('D')
        case.check('three hypotheses, thirteen dropped')
        case.est_start()

        # Sample reset in the middle of a packet, remainder discarded
        case.word(2, 0x10000000)
        case.word(2, 0x111111)
        case.line('D')
        case.sample_reset()
        case.word(2, 0x222222)
        case.word(3, 0x333333)
        case.packet(0x10000002, [77])
        case.line('D')
        case.check('packet cut by a sample reset')
        case.samples(40, frame=True)
        case.line('D')
        case.est_start()

        # Sample reset while ds_data is held and the FIFO is full; a sample that the decoder took
        # before the reset must not leave with the restarted phase
        case.line('H')
        case.offer(60)
        case.sample_reset()
        case.samples(8, frame=True)
        case.line('U')
        case.samples(40)
        case.line('D')

        # Core reset: everything back to reset values
        case.packet(0x30000001, random_words(256))
        case.line('D')
        case.core_reset()
        case.word(2, 0x10000000)
        case.word(3, 0x444444)
        case.line('D')
        case.check('after a core reset')
        case.samples(5)
        case.samples(30, frame=True)
        case.line('D')
        case.check('samples end the discard state')

        case.outputs()
        case.line('X')
    print('wrote %s' % args.output)


if __name__ == '__main__':
    main()
