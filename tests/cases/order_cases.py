import brotli

import streamwriter


def word_case(length, index):
    def build():
        stream = streamwriter.word_stream(length, index, 0)
        return stream, brotli.decompress(stream)
    build.__doc__ = "One dictionary word alone (length %d, word %d), for the request order of the port." % (length, index)
    return build


CASES = {
    "order_first": word_case(5, 10),
    "order_second": word_case(6, 20),
    "order_third": word_case(7, 30),
}

streamwriter.CASES.update(CASES)
