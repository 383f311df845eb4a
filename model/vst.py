PIXEL_MAX = 65535


def channel(row, column, column_phase=0, row_phase=0):
    return 2 * ((row + row_phase) & 1) + ((column + column_phase) & 1)


def inverse(x, a, b, c, black, ceiling=0):
    t = (x * x) >> 15
    u = (a * t) >> 16
    v = (b * x) >> 8
    return min(max(u + v + c + black, 0), PIXEL_MAX - ceiling)


def inverse_stripe(image, config):
    pixels = []
    for y, row in enumerate(image):
        out = []
        for z, x in enumerate(row):
            k = channel(y, z, config.column_phase, config.row_phase)
            out.append(inverse(x, config.a[k], config.b[k], config.c[k], config.black[k], config.ceiling))
        pixels.append(out)
    return pixels


def _unclipped(x, a, b, c, black):
    return (a * ((x * x) >> 15) >> 16) + ((b * x) >> 8) + c + black


def forward(pixel, a, b, c, black):
    """Coded sample whose inverse lies closest to pixel.

    The search runs over the samples on which the curve rises (x from the vertex up), so the
    result is monotonic in pixel for any a and any b.
    """
    if a > 0:
        low = min(max(-((b << 23) // a), -32768), 32767)
    elif b > 0:
        low = -32768
    else:
        return 0
    high = 32767
    while low < high:
        middle = (low + high) // 2
        if _unclipped(middle, a, b, c, black) < pixel:
            low = middle + 1
        else:
            high = middle
    if low > -32768 and abs(_unclipped(low - 1, a, b, c, black) - pixel) <= abs(_unclipped(low, a, b, c, black) - pixel):
        return low - 1
    return low


def forward_stripe(pixels, config):
    image = []
    for y, row in enumerate(pixels):
        out = []
        for z, p in enumerate(row):
            k = channel(y, z, config.column_phase, config.row_phase)
            out.append(forward(p, config.a[k], config.b[k], config.c[k], config.black[k]))
        image.append(out)
    return image
