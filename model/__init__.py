from .dtfe_model import *
