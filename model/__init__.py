from model.variant import VARIANTS, Variant, variant
