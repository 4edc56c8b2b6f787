include model.mk
