def rgb_to_ycocg(red, green, blue):
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return y, co, cg


def ycocg_to_rgb_unclamped(y, co, cg):
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    return red, green, blue


def clamp_byte(value):
    return 0 if value < 0 else 255 if value > 255 else value


def ycocg_to_rgb(y, co, cg):
    # Clamp R, G and B at the output only. The cases never reach the clamp,
    # because the encoder keeps every reconstructed pixel inside the RGB cube.
    red, green, blue = ycocg_to_rgb_unclamped(y, co, cg)
    return clamp_byte(red), clamp_byte(green), clamp_byte(blue)


def in_rgb_cube(y, co, cg):
    red, green, blue = ycocg_to_rgb_unclamped(y, co, cg)
    return 0 <= red <= 255 and 0 <= green <= 255 and 0 <= blue <= 255
